# Floorplan settings with the top routing layer at M9
# The floorplan check must reject them: make check-floorplan CHECK_SETTINGS=tests/cases/floorplan_top_m9.mk

export CORE_UTILIZATION_TARGET = 56
export CORE_ASPECT_RATIO = 1.2
export MACRO_HALO = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
