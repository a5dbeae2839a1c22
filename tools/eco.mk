# equivalence of an ECO's edited netlist with the fresh synthesis of its RTL
ECO_EQUIV_SCRIPT := tools/eco_equivalence.tcl
ECO_EQUIV_RUN = tclsh $(ECO_EQUIV_SCRIPT)
