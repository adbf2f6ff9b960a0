Tile placement
==============

The tile was placed twice in the trial: first at four lanes, then at two
once the first synthesis had chosen the two-lane form (first-synthesis
record). Both runs load the slow and fast corners, 5% derates and 0.2 ns of
setup uncertainty from the functional constraints, with scan flops swapped
in and stitched and the lane clock gates in place. Clocks are ideal and
parasitics are placement estimates.

Four lanes
----------

The first placement missed by 0.249 ns (TNS -3.47 ns). Every failing path
started at ``col_valid``: the flow's default port buffer, ``sg13g2_buf_1``,
drove the pin's fan-out into all four lanes with a slew of 0.8 ns. The
ports are now buffered with ``sg13g2_buf_4`` (``BUFFER_PORTS_ARGS``), and
the next run met timing.

Two lanes
---------

The two-lane tile's core is 898.56 by 400.68 um (106 rows), 14,724 cells at
the floorplan and 61.7% at the start of placement. The worst paths are the
write-back word update of lane 0 and the black level of the active set,
both behind ``col_valid``::

   Endpoint                                         Required  Actual  Slack
   g_lane[0].u_lane/wb_word[55]$_DFFE_PN0P_/D          6.59    6.34    0.25
   g_lane[0].u_lane/wb_word[23]$_DFFE_PN0P_/D          6.58    6.32    0.26
   active_black_negated[5]$_DFFE_PN0P_/D               6.59    6.27    0.31

===========  ==============  ==========  ============  =========  =========
Form         Die um          Cells       Utilization   WNS slow   Hold fast
===========  ==============  ==========  ============  =========  =========
four lanes   900.48 x 555.66 21,543      61.7 to 66.1  +0.227     +0.05
two lanes    900.48 x 408.24 14,724      61.7          +0.25      +0.05
===========  ==============  ==========  ============  =========  =========

The goal of the trial, -0.357 ns or better, is met by both. Not checked at
placement: clock tree, routing and extracted parasitics.
