# The ECO's layout scripts run in laypnr through an entry of their own, which names the checks that end each
# stage and then reads the released hooks.
ECO1_PNR_SCRIPT = FLOW_SCRIPT=$(1) $(PNR) --no-guess -exit tools/eco1_stage.tcl
ECO1_PNR_INPUTS := tools/eco1_stage.tcl tools/eco1.mk tools/backend_hooks.tcl
