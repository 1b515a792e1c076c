set iprx_mode flow
# The flow copies this file into its results, so the shared part is found by path.
source $::env(IPRX_SDC_DIR)/iprx.sdc
