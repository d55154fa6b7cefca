Run 18: the top of the ECO revision
===================================

The ECO revision keeps the base top's netlist and layout and replaces the
bank's views with those of the ECO bank. ``make eco-top`` (``flow/eco/top.tcl``)
reads run 16d's routed top with run 17e's views, reads the constraints again
on the extracted parasitics, and repairs only when a path is broken, with
every unchanged cell locked.

On run 17e's views one setup path missed, by 0.9 ps, the same endpoint
that bounds the base revision (``u_context.current_tag[1]`` into
``u_bank2/upd_valid``, +0.3 ps on the base views)::

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
       0* | ... |   -0.889 | ... | u_bank2/upd_valid
       5* | ... |    2.353 | ... | u_bank2/upd_valid
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.

The five hold endpoints were scan inputs in the indirect table's buffer at
+8.7 ps, inside the stage's 10 ps repair margin but not failing. Legalisation
moved the 7 new or resized cells by 7.4 um in all and no other cell.

The stage printed ``nets routed again: 0`` although cells were added and
resized: its count takes only nets that still have wires after repair, and
the cause of the zero was not found here. Run 20 found it (the resizer
removes the wires of every net it edits) and counts again: the same repair
there printed ``nets routed again: 14 (14 of them without a wire after the
edits)``. Detailed routing then started from 417
violations over the whole top and ended with none after its fourth pass
(417, 331, 330, 0); the stage took 5,641 s on 4 threads, most of it in those
passes, and its antenna check found nothing. The stage's own report, on the
extracted parasitics with the constraints read after them::

   repaired: 1
   with the ECO bank's views, before repair
   func slow: setup wns -0.9 ps tns -1.7 ps, hold wns 16.0 ps tns 0.0 ps
   func fast: setup wns 204.8 ps tns 0.0 ps, hold wns 8.7 ps tns 0.0 ps
   final
   func slow: setup wns 2.6 ps tns 0.0 ps, hold wns 17.9 ps tns 0.0 ps
   func fast: setup wns 202.2 ps tns 0.0 ps, hold wns 10.1 ps tns 0.0 ps

The first attempt of this stage was stopped by the machine's memory limit
(its 18 GB route was killed while the base top's sign-off and a release build
ran beside it) and was run again. Sign-off of ``signoff/btb_top_eco.toml``
(with its ``[frozen]`` table against run 16d) first failed ``frozen``, whose
table had no exceptions, on exactly the repair's cells: the five new hold
buffers, the five existing hold buffers that they now feed, ``place5393``
(upsized, moved 0.4 um) and ``place6267`` (threshold voltage), and the fill
placed again (192 fill cells). The table now names them (36eff6b), and the
second sign-off run passed ``frozen`` (10 of 10) and, among the items finished
when this was written, equiv, bench, coverage, mutants, gatesim, crossings,
placement, LVS, DRC, electrical, parasitics, slack (36 of 36), corners, grid
and power.

Flat timing of the ECO revision (``make flat-timing-eco``: run 18's top with
run 17e's bank netlist and parasitics in each copy) passes::

   PASS flat timing slow: setup wns 7.1 ps, hold wns 17.9 ps
   PASS flat timing fast: setup wns 200.2 ps, hold wns 10.1 ps

The second sign-off run ended::

   SIGNOFF PASS btb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with setup +2.6 ps at SS (``u_context.dead_mask[25]`` into ``u_bank0``), hold
+17.9 ps at SS and +10.1 ps at FF, clock-pin slew 34.8 ps, port skew 54.6 ps,
IR drop 0.97%, 133.11 mW and the sweep goal (8,707 cycles) met; its figures
are recorded in ``runs/signoff.csv``.
