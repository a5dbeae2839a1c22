Census of release 1.2
=====================

These tables were made by scripts/census.py (target ``census`` of scripts/census.mk, run by ``make signoff``) from
the build of run signoff-11, commit c6826c6, level hds_top (routed netlist and DEF in build/hds_top/finish), and
from the sign-off run of that build in build/signoff/hds_top (signoff 1.6d, SIGNOFF PASS). The first line of each
table names the same sources.

The power of each instance is sign-off's, from its instance report, and the group totals agree with sign-off's
figures. The duty of a load enable is the share of the workload window (7699 ns to 161311 ns) in which the enable
is at its loading level, taken from the activity that the power check read. For a register behind a clock gate it
is the duty of the gate's enable. Registers marked ``not found`` are enable flops whose select the census could not
isolate in the data cone, so they have no duty. The spare cells are counted apart.
