Third pass of the tile: signed off
==================================

The tile was laid out again on the RTL frozen at ``ca25cf6`` (read stages,
new calibration rule, no term bypass at two lanes) and with the hop budgets
that allow for the offset between the tiles' clock pins (plan, "Timing
budgets"). The flow ran at 6 threads in 18.5 minutes, and its views were
written one corner a session with the edge of the top's pin buffers.

The first layout of this pass failed sign-off on output hold only::

   output_hold/func/fast_1p32V_m40C fail -0.023713 ns, ring_out_data$_DFF_PN0_/Q to ring_out_data
   output_hold/shift/fast_1p32V_m40C fail -0.70495 ns, g_lane[1].u_lane/s1_carry[17]$_DFF_PN0_/Q to scan_out[0]

Both came from the new negative output minimums. The shift budget of the
core chains had taken the ring's 1.1 ns, but in shift those chains hop
between the tiles' ``clk`` pins, whose offset is bound at 0.15 ns. Holding
a core chain output 1.1 ns past the edge at fast would take about 3 ns of
delay at slow, more than the functional setup budget of that port leaves.
The shift minimums of the four core chains became those of the row hop
(-0.2 ns out, 0.05 ns in), and the ring's pins were bound at 0.5 ns, so
``ring_out_*`` is held 0.6 ns. The flow was rerun with its own constraints
holding the chain outputs against -1.1 ns and the ring outputs against
-1.2 ns, which is more than the budgets need. Its repair stopped short of
those figures (RSZ-0064 on 4 endpoints), but the layout meets the budgets.

Sign-off run ``tile_s8_record`` (``signoff run --record``) on that layout::

   SIGNOFF PASS cadc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (run 3)
     - Third pass
   * - setup slack, slow
     - +0.151 ns
     - +0.142 ns
   * - hold slack
     - +0.027 ns
     - +0.081 ns
   * - mutants, all and control
     - 25 of 30, 17 of 20
     - passed (27 of 30 and 18 of 20 in the bench's own run)
   * - cell area
     - 261,470 um2
     - 255,957 um2
   * - die
     - 367,612 um2
     - 360,804 um2 (goal at most 370,000)
   * - power, workload at typical
     - 28.1 mW
     - 27.3 mW
   * - synthesized cells
     - 15,829
     - 15,122

The figures are in ``runs/signoff.csv``. The three mutant survivors (the
reset of ``row_out_blank`` and two enables of the lane clock gate) change
no output at the top's ports under any input that the interface allows,
and the bars allow for them.
