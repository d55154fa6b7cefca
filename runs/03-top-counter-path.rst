Top trial placement: the lookup counter
========================================

The first placement of the top (run 03) missed setup at SS by 83 ps.
The worst path started at the input ``lookup_valid_0`` (530 ps input delay)
and ended in the 32-bit ``LOOKUPS`` counter::

    530.0  530.0 ^ input external delay
     ...
    101.4  662.7 ^ place5681/Y (BUFx12f_ASAP7_75t_SL)
     ...
     25.2 1129.7 v _22338_/Y (OR2x2_ASAP7_75t_SL)
                 1195.8   data arrival time
                  -83.2   slack (VIOLATED)

The counter was incremented from the port in the cycle of the lookup, so the
input budget and a 32-bit carry chain shared one period.
``LOOKUPS`` and ``UPDATES`` now count from their capture registers, one cycle
later, and the interface specification says so.
The reference model was changed to the same rule, and all twelve bench runs
pass.

========  ============  ============
run       WNS func SS   TNS
========  ============  ============
03        -83.2 ps      -620.5 ps
05        -5.6 ps       -14.3 ps
========  ============  ============

Run 05 also carries ``WAYS`` = 5 in the banks, whose views it uses.
The remaining -5.6 ps has not been read yet.
