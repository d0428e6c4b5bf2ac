# Sample layouts for the layout rules check
import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("sample")
broken = os.environ.get("SAMPLE_BROKEN") == "1"


# Draw one rectangle, in nm
def draw(number, x0, y0, x1, y1):
    top.shapes(layout.layer(number, 0)).insert(db.Box(x0 * 4, y0 * 4, x1 * 4, y1 * 4))


# Draw legal wires on every layer
draw(20, 0, 0, 2000, 18)
draw(30, 0, 200, 18, 2000)
draw(40, 0, 3000, 2000, 3024)
draw(50, 3000, 0, 3024, 2000)
draw(60, 0, 4000, 2000, 4032)
draw(70, 4000, 0, 4032, 2000)

# Draw legal tips and stubs
draw(30, 100, 0, 118, 500)
draw(30, 100, 531, 118, 1000)
draw(30, 700, 0, 718, 28)
draw(20, 0, 900, 28, 918)

# Draw one fault for each rule
if broken:
    draw(40, 0, 6000, 2000, 6048)
    draw(50, 5000, 0, 5048, 2000)
    draw(60, 0, 7000, 2000, 7064)
    draw(70, 7000, 0, 7064, 2000)
    draw(20, 0, 8000, 2000, 8036)
    draw(30, 300, 0, 336, 2000)
    draw(20, 0, 600, 500, 618)
    draw(20, 520, 600, 1000, 618)
    draw(30, 500, 0, 518, 500)
    draw(30, 500, 520, 518, 1000)
    draw(30, 1300, 0, 1330, 500)
    draw(30, 1300, 526, 1330, 1000)
    draw(30, 900, 0, 918, 500)
    draw(30, 880, 520, 1200, 538)
    draw(20, 0, 1200, 500, 1230)
    draw(20, 526, 1200, 1000, 1230)
    draw(20, 0, 1400, 500, 1418)
    draw(20, 520, 1380, 538, 1800)

layout.write(os.environ["SAMPLE_OUT"])
print(f"layout rules sample: wrote {os.environ['SAMPLE_OUT']}, broken {int(broken)}")
