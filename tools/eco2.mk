# The ECO 2 layout scripts run in laypnr through an entry of their own, which names the checks that end each
# stage and then reads the released hooks.
ECO2_PNR_SCRIPT = FLOW_SCRIPT=$(1) $(PNR) --no-guess -exit tools/eco2_stage.tcl
ECO2_PNR_INPUTS := tools/eco2_stage.tcl tools/eco2.mk tools/backend_hooks.tcl
