export DESIGN_NICKNAME = kvpu_cluster_g1250

# floorplan
# the release's die and core as fixed values, so that the pins come out where
# the release has them whatever the grade's synthesis weighs
export CORE_UTILIZATION =
export DIE_AREA = 0 0 180.016 112.549
export CORE_AREA = 2.160 2.160 177.822 110.160
