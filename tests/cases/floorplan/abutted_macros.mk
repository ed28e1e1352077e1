# fails: gap
# a column laid out with its macros abutted, as the setting asks here, against the placed 0.48 um
export FLOORPLAN_MACRO_GAP_UM = 0
