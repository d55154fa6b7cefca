Run 25: the register port's power-up guard and the shift constraints
====================================================================

Two faults changed what release 1.0 and run 22 had laid out and signed off
(Design review, rows 18 and 19), so both levels of both revisions were built
again from an empty build folder and signed off.

- The register port's request register and held fields are reset only at a
  ``cfg_clk`` edge. A core reset that ended before ``cfg_clk`` first rose let
  the core perform an access from their power-up contents. ``cfg_rst_n`` is
  now also synchronized into ``clk``, and the core performs no access until
  it has seen the request low since that reset (d40e1fb, three flops and a
  gate at the top).
- The shift constraints held ``test_mode`` at 1. With the clock gates' ``SE``
  a constant 1 the timer passes no clock through them, so the gated flops
  were untimed in shift. Both shift SDCs now leave ``test_mode`` free, the
  placement check and stage reports read them as they are, and the
  post-route hold stages time their shift state the same way (d2f0c89).

``scripts/probe_shift_clocks.tcl`` on this run's placed bank (estimated
parasitics, ideal clocks)::

   old shift SDC:  endpoints with a hold check 2330, worst slack min 6.97
   new shift SDC:  endpoints with a hold check 6945, worst slack min 4.89

Tests
-----

.. list-table::
   :header-rows: 1

   * - check
     - RTL before the guard (d2f0c89)
     - RTL with the guard
   * - ``make bench-power-up`` (request deposited at power-up, write of 0 to
       ``CTRL``)
     - fails, ``CTRL`` reads 0x0 against 0x1
     - passes
   * - ``test=cfg_reset`` (``cfg_rst_n`` falls 3.6 ns to a ``clk`` period
       before the ``cfg_clk`` edge that registers a write)
     - fails, ``CTX_SWITCHES`` read 0xfffffffe against 0x1
     - passes
   * - ``make xcheck-core-first`` (core reset released before ``cfg_clk``
       first rises, Icarus)
     - fails, ``UPDATES`` and ``UPD_DROPPED`` read 1
     - passes, 1,221 cycles
   * - ``make ci`` (bench, mutants 30 of 30 and 20 of 20, coverage, both
       four-state orders and their planted faults, flow checks)
     - --
     - passes (at 9bb741c, on this machine with ``THREADS=4``)

Run
---

``build/`` a link to an empty folder; ``make views-bank`` at d2f0c89 from
12:36 UTC, then ``make -k -j3 signoff`` at d46bd98 from 14:00 UTC (no bank
input differs between the two commits). The bank's stages took 84 minutes
(route 2,262 s, post-route clock stage 1,620 s), and its ``final.def``
(SHA-256 prefix 085758efdc812c79) is run 22's bit for bit: the new shift
state in the post-route hold stages did not change the bank.
