include $(dir $(lastword $(MAKEFILE_LIST)))../flow/row_update_engine/backend.mk
include $(FLOW_ROOT)/eco/ceded.mk
