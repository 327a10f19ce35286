.. ============================================================================
.. elec_01.rst : scan-enable slew on the rebuilt top
.. ============================================================================

======================================
Scan-Enable Slew on the Rebuilt Top
======================================

The top was rebuilt from the routing stage on with commit ``00f63fa``, whose
routing stage repairs the scan enable's buffer tree on the global routes
with 10 % of the slew limit in hand, and
``signoff run signoff/downlink_synth.toml --only electrical,slack -j 6``
was run on it. The partition's layout is that of ``closing_01``. The report
ended::

  PASS  electrical   13 of 13 items passed, 263 s
  PASS  slack        45 of 45 items passed, 265 s
  figures: period_ns=0.714 setup_slack_ns=0.003244 hold_slack_ns=0.009002

The table below compares the two layouts.

=============================  ===================  ===================
Figure                         ``closing_01``       ``elec_01``
=============================  ===================  ===================
Scan-enable pins over 320 ps   33 (worst 382 ps)    0
Setup slack, sign-off          +5.0 ps              +3.2 ps
Hold slack, sign-off           +9.0 ps              +9.0 ps
Setup slack, flow's final      +8.5 ps              +1.8 ps
Router violations              0                    0
=============================  ===================  ===================

The other checks of a whole run were not run on this layout. The pending
row ``downlink_synth:electrical`` stays until they are.
