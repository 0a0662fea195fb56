Placement with repair_design on estimated parasitics
====================================================

Runs: ``make place`` and ``make groute`` at 8 threads on the frozen netlist
(RTL of commit 42e7f00) with the stage scripts of commit cd3d18d and the
global-route stage of commit fce4a21, in a build of their own.

The placement stage of runs 009 and 011 called repair_design before the wire
parasitics were estimated, so it saw pin loads only. With the estimate first::

    [INFO RSZ-0034] Found 434 slew violations.
    [INFO RSZ-0036] Found 39 capacitance violations.
    PLACE worst setup slack core_clk   22.896963 ps (slow corner, ideal clocks)
    PLACE worst setup slack crypto_clk 160.4702 ps (slow corner, ideal clocks)
    PLACE SLVT 2689 of 164223 cells (1.6%, cap 25%)
    Total          6868320       2434909           35.45%             1 /  0 / 57

core_clk improves from +16.1 to +22.9 ps. The trial global route (five
congestion iterations) now leaves 57 overflowed tiles where run 011 had none;
where they lie was not read. Utilization after placement is 57%.

The clock tree and global route on this placement were running when this
record was written.
