export DESIGN_NICKNAME = kvpu_top_g1250

# floorplan
# revision A's die, which is also the core, as a fixed value in place of the
# outline that the cluster's abstract and the spine would give
export DIE_AREA = 0 0 370.008 371.250
export CORE_AREA = $(DIE_AREA)
