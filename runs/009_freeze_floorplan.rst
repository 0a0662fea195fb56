RTL freeze and the second bank pair against the north pool
==========================================================

Runs: placement of the netlist of the third RTL timing round on the floorplan
of commit d6ad838, then four floorplans on the netlist of commit efda31e, each
through the place stage and its trial global route (five congestion
iterations), and the last of them again from ``make place`` at 8 threads on
commit b215517. Slow corner, ideal clocks, after placement repair. The
experiments ran at 3 threads in scratch folders with the stage scripts of
this commit.

Third RTL timing round
----------------------

The round (scanner loop predecode, steer sequence carry, context store state
register) cut the logic-only worst core_clk arrival from 889 to 821 ps. Placed,
it did worse::

    PLACE worst setup slack core_clk   -124.912415 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 172.17955 ps (slow corner, ideal clocks)
    tns max -20502.30

against +11.4 ps and TNS 0 for the netlist of commit efda31e on the same
floorplan (run 006). The worst paths run from the scanner's table registers
into the context pipeline's ``st_left`` and ``st_hdr_hot`` over the round's new
predecode ports. Its mutants also fell to 25 of 30 over all modules (26
needed). The round was reverted (commit f16e782), and the RTL is frozen there:
its RTL equals that of commit efda31e.

Floorplan
---------

The trial global route of run 006 overflowed by 1,476, 1,221 of it over the
easternmost context bank, all on the context store's nets (the write buffer's
per-bank write words, bank addresses, ``write_q`` and about 5,000 internal
nets). 13,500 of the store's 20,450 cells sat in the free area east of the
bank row (x 141 to 222 um), because the context pipeline and scanner fill the
area under the banks; every net from there to a pin channel west of the
easternmost bank crosses it, and only M6 runs east-west over a bank.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (where)
     - core_clk WNS (ps)
     - crypto_clk WNS (ps)
     - TNS (ns)
   * - 006
     - as committed before
     - 1,476 (1,221 over the fourth bank)
     - +11.4
     - +176
     - 0
   * - A
     - full placement blockage east of the row
     - stopped in repair
     - -983 before repair
     - -
     - -
   * - B
     - 25% blockage east of the row
     - 20,234 (the south-west packed)
     - -479
     - +198
     - -224
   * - C
     - row to the north pool, middle banks facing the gap
     - 0
     - -97
     - +150
     - -2.79
   * - D
     - row to the north pool, two pairs facing shared channels, open gap
     - 3 (M4 2, M6 1, at x 84 to 87, y 35 to 44 um)
     - +14.7
     - +200.7
     - 0

Blocking the area (A, B) packs the south-west and stretches the pipeline to
scanner loop. D puts 16,640 store cells in the gap and channels and 3,810 east
of the row. C and D each ran once; their difference in WNS may partly be
placement variation, which was not measured.

D is the floorplan from commit b215517 on. ``make place`` there repeated its
figures exactly::

    FLOORPLAN core 278.586 x 198.990 um (55436 um2, aspect 1.40), start utilization 52.0%, 55.8% after the scan swap
    FLOORPLAN 13 M7 channels, 1469 of 4421 M7 tracks reserved (33.2%), period 21.76 um
    PLACE worst setup slack core_clk   14.747759 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 200.748062 ps (slow corner, ideal clocks)
    PLACE SLVT 2861 of 159720 cells (1.8%, cap 25%)
    Total          6764464       2524958           37.33%             2 /  0 /  3

Utilization after placement is 57%. The worst core_clk paths are still the
scanner loop into the context pipeline (+14.7 ps) and steer's record sequence
(+18.1 ps). The floorplan check passes on the placed database.
