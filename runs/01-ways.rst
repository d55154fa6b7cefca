Bank size against WAYS
======================

The bank was synthesized with the same ORFS settings (WC corner, LVT and
SLVT, empty adder map, ``-noabc``) at every ``WAYS`` of its range, from the
first complete RTL (commit b6182d0), with a run-time copy of the RTL whose
only change was the parameter's default.

=====  ==========  ===============
WAYS   cells       area (um2)
=====  ==========  ===============
4      16,420      4,780
5      26,092      8,600
6      26,940      8,700
7      27,533      8,790
8      28,471      8,910
=====  ==========  ===============

The pseudo-LRU state and its update logic are the same 7 bits a set from 5
to 8 ways, and the bank keeps four macros, so the count moves little above 4.
5 comes nearest the planned 22,000 cells (4,092 over), and the design uses
``WAYS`` = 5.
The estimate of 22,000 cells per bank is therefore about 19% low at the
chosen size; the design is neither padded nor cut to meet it.
