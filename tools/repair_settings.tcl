# ============================================================================
# repair_settings.tcl : the top's repair settings, the tool's own options
# ============================================================================
#
# Sourced by the top's flow hooks ahead of each repair. The top holds
# several times its cell area free, so a percent of period is priced at 20 %
# of area, not the default 1.2 %, and setup repair that cannot close the
# worst end goes on to close the others. With the defaults, the repair after
# global routing in run W3 stopped at six resized cells (RSZ-9933) with 893
# ends missing.
set_opt_config -area_per_period 20 -close_reachable 1

