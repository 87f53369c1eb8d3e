# Trial of the 1 GHz grade with the SLVT swap of the critical cones

# Cells on setup paths within 60 ps of failing go to SLVT ahead of the repair, up to 20% of cells
set critical_vt_margin 60
set critical_vt_paths  20000
set critical_vt_share  0.20
