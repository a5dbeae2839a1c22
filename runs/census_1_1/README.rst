Census of release 1.1
=====================

These tables were made by scripts/census.py (commit 8d8837b, target ``census`` of scripts/census.mk) from the
release build of commit b43dc46, level hds_top_eco1 (routed netlist and DEF in build/hds_top_eco1/finish), and
from the sign-off run of that build in build/signoff/hds_top_eco1 (signoff 1.6d, SIGNOFF PASS). The first line of
each table names the same sources.

The power of each instance is sign-off's, from its instance report. The group totals agree with sign-off's
figures to 0.01%. The duty of a load enable is the share of the workload window (7699 ns to 161311 ns) in which
the enable is at its loading level, taken from the activity that the power check read. Registers marked
``not found`` are enable flops whose select the census could not isolate in the data cone, so they have no duty.
