# Settings of laypnr's own that the top's ECO (flow/obb_top/eco.tcl) sources before its repairs,
# through REPAIR_SETTINGS in tools/tools.mk.
#
# The price of speed in repair_timing: the percent of cell area that 1 % of the period is worth far
# from the target (laypnr's default 1.2). With the default, the ECO's setup repair of the quote
# inputs stopped 8 ps short of the sign-off's target with 219 % of the cells' area still free, and
# its log said why (r63, c0969aa's layout):
#
#   [INFO RSZ-9933] Room was not short (35286 um^2 free, 219.4 % of the cells): further steps gained
#   less than they cost (rows marked x). At this slack 1 % of the period is worth 2.7 % of area.
#   Where cell area counts for little, set_opt_config -area_per_period 10 to 30
#   (PNR_AREA_PER_PERIOD) goes further.
#
# At 20, with the hold repair keeping 10 ps of setup, the same ECO's first round ended at -2.0 ps in
# place of -8.4 ps, one endpoint in place of eight (r63). set_effort high on top of both gave the
# same figures to 0.1 ps and is not set.
set_opt_config -area_per_period 20
