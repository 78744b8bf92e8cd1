# For running the flow alone from the project root: make -f flow/Makefile place-partition
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
