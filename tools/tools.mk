# synthesis is gatesyn, place and route laypnr, equivalence eqcheck; the Makefile reaches them only through these
SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version

# no version stamp in the netlist, so an unchanged design gives the same bytes and later stages stay valid
SYNTH_RUN = EDA_NO_STAMP=1 $(SYNTH) tools/synth.tcl

# a flow script; --no-guess stops at a constraint that matches nothing, and the run ends by the checks that
# tools/stage.tcl names for it
PNR_SCRIPT = FLOW_SCRIPT=$(1) $(PNR) --no-guess -exit tools/stage.tcl

EQUIV_SCRIPT := tools/equivalence.tcl
EQUIV_RUN = tclsh $(EQUIV_SCRIPT)
