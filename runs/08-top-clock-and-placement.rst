Run 08: the top's clock tree and placement on the placed bank's views
=====================================================================

The top was taken through the clock tree and global routing several times on
the views of the placed bank, to find what limits it before the bank was
routed. Each finding below changed the flow or the RTL.

- The first tree had a mean register latency of 653 ps at SS. The root stood
  at the sinks' centre on one unbuffered wire from the clock pin on the south
  edge (224.6 ps on the root buffer's input), and the banks' clock pins hung
  on that net. A four-buffer trunk now runs up the middle channel to the
  middle of the bank block, where the banks' pin buffers and the register
  tree's root meet.
- With the root named (``-clk_nets``), the tree builder built nothing behind
  the clock gates, and hold at the gated registers was -1,003 ps. Every gated
  net is now named too.
- The indirect table's address mux was placed in the west column beside the
  lookup pipeline's edge-4 registers, so the banks' late hit signals went
  west and back east (-169.7 ps). The 73 edge-4 registers are now held east of
  the bank block during global placement, and the mux follows them.
- The update capture's clock gate, enabled straight from ``upd_valid``, missed
  its gating check by 42 ps, because the gate is clocked 265 ps ahead of the
  registers that the 640 ps budget counts from. The lookup, update and
  context-switch captures now use load enables (the RTL change of commit
  5a791ff, after which the RTL was frozen).
- The scan shift simulation found a cloned clock gate with no clock pin
  (chain 16, 655 of 1,273 bits wrong), made by ``repair_timing``'s gate
  cloning. Clock gates are held while setup is repaired.

.. list-table::
   :header-rows: 1

   * - top, placed-bank views
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - placement, before the changes
     - +0.6
     - +5.8
   * - clock tree, before the changes
     - -169.7
     - +6.0
   * - placement, after
     - +39.4
     - +6.0
   * - clock tree, after
     - +3.1
     - +6.0
   * - global route, after
     - -7.2
     - +1.3

Placed figures of the last run: 15,910 cells, utilization 52.17%, SLVT 7.4%,
channels 10.8 um, shift setup +452.9 ps.
