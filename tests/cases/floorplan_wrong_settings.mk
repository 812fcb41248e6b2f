# Wrong floorplan settings

# Take the flow settings, then break two targets: signals may climb to TopMetal1, and the
# die no longer matches the placed database.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export MAX_ROUTING_LAYER = TopMetal1
export DIE_AREA = 0 0 2000 2000
