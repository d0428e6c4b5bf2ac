# Cells barred from synthesis and repair
# DFFHQx4 has no scan twin, and the platform's own list bars the SDF and ICG
# cells, which scan and clock gating need. The list must be given on make's
# command line, because the platform assigns it after the design config.
WFM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
