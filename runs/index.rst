Runs
====

Figures come from the flow's own reports in each level's build folder: at
placement with estimated parasitics and ideal clocks, after the clock tree
with propagated clocks, and after routing with extracted parasitics, with
both corners' Liberty loaded. Sign-off figures are marked as such.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS func SS (ps)
     - TNS (ps)
     - hold WNS FF (ps)
     - overflow
     - DRC
     - cells / utilization
   * - 01 first synthesis, WAYS 4 to 8
     - b6182d0
     - btb_bank
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 16,420 to 28,471 cells
   * - 02 trial placement, WAYS 8
     - b6182d0
     - btb_bank
     - placement
     - +26.6
     - 0
     - +5.6
     - n/a
     - n/a
     - 27,130 / 53.47%
   * - 03 trial placement
     - b6182d0
     - btb_top
     - placement
     - -83.2
     - -620.5
     - +6.0
     - n/a
     - n/a
     - 15,222 / 52.14%
   * - 04 placement, WAYS 5
     - 4c758b1
     - btb_bank
     - placement
     - +153.2
     - 0
     - +5.7
     - n/a
     - n/a
     - 24,807 / 53.59%
   * - 05 placement
     - 4c758b1
     - btb_top
     - placement
     - -5.6
     - -14.3
     - +5.8
     - n/a
     - n/a
     - 15,131 / 52.09%

   * - 06 first route
     - 1b5e850
     - btb_bank
     - GDS, sign-off
     - +4.3 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0
     - 25,210 placed / 55.29%
   * - 07 second route
     - 84a691f
     - btb_bank
     - GDS, views, sign-off
     - +63.4 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 25,371 placed / 55.57%
   * - 08 clock and placement trials
     - 5a791ff
     - btb_top
     - global route
     - -7.2
     - -14.5
     - +1.3
     - 0
     - n/a
     - 15,910 placed / 52.46%
   * - 09 first route
     - 84a691f
     - btb_top
     - GDS, sign-off started
     - -81.2
     - -355.1
     - -22.7
     - 0
     - 0
     - 15,917 placed / 52.46%
   * - 10 clock ECO
     - with record 10
     - btb_bank
     - GDS, views, sign-off PASS
     - +68.8 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 0
     - 0
     - 25,371 placed / 56.93%
   * - 11 balanced clock
     - with record 11
     - btb_top
     - global route
     - -68.7
     - -124.8
     - +11.9
     - 0
     - n/a
     - 15,917 placed / 52.43%
   * - 12 regions, new grid
     - with record 12
     - btb_top
     - global route
     - not reached (west, north and south regions); -90.2 (no region)
     - -3,476.6 (no region)
     - +11.7 (no region)
     - 228,712 (regions, two extra iterations); 0 (no region)
     - n/a
     - 52.42% (no region)
   * - 13 bands held, new grid
     - ad98263, post-route stage 306f993
     - btb_top
     - GDS; sign-off of slack, electrical, clocks, IR and levels
     - sign-off +4.5 (routed -14.7)
     - 0 (routed -18.3)
     - sign-off +4.8 (routed -4.5)
     - 0
     - 0
     - 52.55% at global route
   * - 14 long nets buffered by length, trees to the slew target
     - fc121bb, post-route stage 306f993
     - btb_top
     - GDS and full sign-off (fails on clocks and port buffers)
     - sign-off +1.6 (routed -3.8)
     - 0
     - sign-off +8.0 (routed -10.7)
     - 0
     - 0
     - 52.74% at global route
   * - 15 ports buffered at placement, port leaves fed from below the root
     - 43278a7, post-route stage 6d99c02 (15b), hold stage 978da53 (15d)
     - btb_top
     - 15a: GDS and full sign-off (fails on one scan hold endpoint); 15d: GDS, sign-off slack passes, other items running
     - 15a sign-off +48.8 (routed +49.5); 15d sign-off +48.6
     - 0
     - 15a sign-off -0.4 (routed -4.2); 15d sign-off +2.4
     - 0
     - 0
     - 52.74% at global route
   * - 16 corrected bank views
     - a9f8e61, post-route stage 78cdaf1, hold and finish stages 28aaa94 (16d)
     - btb_top
     - 16a: GDS, sign-off stopped after timing; 16d: GDS, SIGNOFF PASS
     - 16a sign-off -26.6 (routed -23.7); 16d sign-off +0.3
     - 16d 0
     - 16a flow +4.8 (routed -15.9); 16d sign-off +8.7
     - 0
     - 16d 0
     - 52.67% at global route
   * - 17 ECO on the routed bank
     - 52bf56a (17a), ada4a7d (17b repair), 0bb3fc6 (17d), hold stage 28aaa94 (17e)
     - btb_bank ECO
     - 17b: GDS and full sign-off (fails on setup); 17d: sign-off fails hold by 0.1 ps; 17e: SIGNOFF PASS
     - 17b sign-off -104.5; 17d sign-off +20.5; 17e sign-off +22.2
     - 17b -5,249.7; 17e 0
     - 17b sign-off +12.2; 17d sign-off -0.1; 17e sign-off +12.0
     - 0
     - 0
     - 45 cells added, 0 moved (17b); 67 added, 0 moved (17e)
   * - 18 ECO top on the ECO bank's views
     - 28aaa94
     - btb_top ECO
     - GDS, SIGNOFF PASS
     - sign-off +2.6 (flow -0.9 before repair)
     - 0
     - sign-off +10.1
     - --
     - router 0
     - 3 resized, 5 hold buffers added
   * - 19 release run from a clean checkout
     - 575e063
     - both
     - hand-off views of the bank and the top, bank sign-off (PASS); stopped in the ECO bank's stages
     - top +0.3 (flow, equal to 16d)
     - 0
     - top +7.5 (flow, equal to 16d)
     - 0
     - --
     - DEFs equal to runs 10 and 16d
   * - 20 release run from an empty build folder, with the release bars
     - 9c604ee
     - both revisions
     - all four configurations signed off with the release bars (SIGNOFF PASS); own checks pass
     - bank +68.8, ECO bank +22.2, top +0.3 (sign-off)
     - 0
     - bank +11.6, ECO bank +12.0, top +8.7 (sign-off)
     - 0
     - 0
     - sign-off figures equal to runs 10, 17e and 16d
   * - 21 bank tree built to the slew target at the tree stage, rsp_hit buffered at its pin
     - 7522877
     - btb_bank, ECO bank, top to routing
     - bank and ECO bank sign-off FAIL (clock-pin slew 61.1 ps; 9 signal pins over 320 ps; ECO setup); top stopped in its post-route stage
     - bank +0.6, ECO bank -5.4 (sign-off); top -19.6 (routed)
     - ECO bank -19.0
     - bank +8.8, ECO bank +8.4 (sign-off); top -0.6 (routed)
     - 0
     - 0
     - bank 58 leaf buffers at the tree stage, 3 nets left for the post-route stage
   * - 21 attempt 2: leaf limit 8 um, large builder leaves made BUFx12
     - 7522877 with runs/21-bank-tree-2.diff
     - btb_bank
     - finished; sign-off PASS in run 22
     - +73.7 (after the post-route stage; routed +63.3)
     - 0
     - +10.4 (after the post-route stage; routed +4.1)
     - 0
     - --
     - 72 leaf buffers, 1 net left for the post-route stage
   * - 22 bank tree built at the tree stage, through the chain
     - 2320b68 (bank, ECO bank); top's SLVT stage cbc748e
     - btb_bank, ECO bank, btb_top, ECO top
     - sign-off PASS of all four (the ECO top's in the next session); own checks pass
     - bank +73.7, ECO bank +33.9 (sign-off); top -7.6 after the post-route stage, +7.9 after the SLVT stage; ECO top +6.7
     - 0
     - bank +11.5, ECO bank +11.0 (sign-off); top +7.9, ECO top +8.9
     - 0
     - 0
     - bank 1 net left for the post-route clock stage; top 53 cells made SLVT
   * - 23 port reference read again, trial at the top's global route
     - f6adc04 plus two lines (``runs/23-port-reference.diff``, not in the flow)
     - btb_top
     - balance, global route and detailed route, 4 threads, by hand
     - -24.8 after repair at global route (run 22: -73.7); -19.4 routed (run 22: -27.2)
     - -34.1 routed
     - +7.0 at global route, -5.9 routed
     - 0
     - --
     - 52.67%
   * - 24 release run of run 22's flow from an empty build folder
     - ab30a84, worktree moved to f27c343 (same flow files)
     - btb_bank, ECO bank, btb_top, ECO top
     - bank, ECO bank and ECO top SIGNOFF PASS with the release bars; the top's sign-off killed by the out-of-memory killer, no verdict; own checks pass
     - bank +73.7, ECO bank +33.9, ECO top +6.7; top +7.9 in the flow, as run 22
     - 0
     - bank +11.5, ECO bank +11.0, ECO top +8.9; top +7.9 in the flow, as run 22
     - 0
     - 0
     - stages bit-identical to run 22's where compared
   * - 25 register-port guard, shift constraints with test_mode free, test_mode buffer, slew stage, last hold stage in rounds
     - d2f0c89 (bank to views), fc53c41, 109e98d (from the bank's slew stage on), dd96a5e (top from placement), b811812 (top from its last hold stage)
     - btb_bank, ECO bank, btb_top, ECO top
     - bank and ECO bank SIGNOFF PASS; top SIGNOFF FAIL on port skew at SS only (84.2 ps, limit 58.8); ECO top failed the same item, then killed for memory; own checks pass
     - bank +18.1, ECO bank +12.6, top +6.1 (sign-off)
     - 0
     - bank +8.5, ECO bank +8.5, top +7.7 (sign-off)
     - 0
     - 0
     - bank 26,088 and top 14,248 cells at synthesis
   * - 26 port-skew stage on the top's routed database
     - f9d09a0, 8083cca (stage stopped), 8ccbeff (finish crashed), 33974e2, a68b790 (pending list emptied)
     - btb_top, ECO top (from run 25's routed top); bank and ECO bank sign-off again
     - all four SIGNOFF PASS; port skew 52.8 ps at SS (limit 58.8); own checks pass
     - bank +18.1, ECO bank +12.6, top +4.6, ECO top +5.0 (sign-off)
     - 0
     - bank +8.5, ECO bank +8.5, top +7.7, ECO top +7.7 (sign-off)
     - 0
     - 0
     - top: 1 register moved 99.1 um, 1 resized, 1 buffer removed

Records of the runs that decided something follow.

.. toctree::

   01-ways
   03-top-counter-path
   06-bank-first-route
   07-bank-second-route
   08-top-clock-and-placement
   09-top-first-route
   10-bank-clock-eco
   11-top-balanced-global-route
   12-top-regions-and-grid
   13-top-bands-route
   14-top-long-nets-and-tree
   15-top-port-feed
   16-top-bank-views
   17-bank-eco
   18-top-eco
   19-release
   20-release
   21-bank-tree
   22-bank-tree-chain
   23-port-reference-trial
   24-release
   25-register-port-and-shift
   26-top-port-skew
