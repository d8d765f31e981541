include $(dir $(lastword $(MAKEFILE_LIST)))../flow/row_update_engine/config.mk
include $(FLOW_ROOT)/eco/ceded.mk
