Run 030: trial repair of the sustained rate (RTL, not adopted)
==============================================================

The RTL of commit 78876aa misses the sustained rate on every rate window of
the bench (README targets). Run 030 is a third repair, tried in a separate
tree and judged with the project's bench, synthesis and latency test. It is
not in the RTL: it reaches 1,000 beats per 1,000 cycles on every window but
one, and it costs about 4,100 logic cells, which puts the block over the
size limit of 150,000.

The trial's changes are kept as ``runs/030_rate_trial.patch``, the output of
``git diff`` against commit 31aa1b4 of the RTL, the interface and plan
documents and the testbench. ``git apply runs/030_rate_trial.patch`` at that
commit rebuilds the tree that gave the figures below.

Changes
-------

- Lane choice counts an open record that its flow holds between segments
  only when its length is known to be 256 or more (the length's high byte
  seen and not 0). A record that stopped counting counts again from the
  beat in which the flow's next segment continues it.
- The lane that takes the last piece of a record of 2,048 bytes or more
  also ranks for the flow's next record in the same beat, when the ending
  record's bytes in that segment began at a beat's first byte. The packer
  then takes both pieces in one cycle: the beat is loaded whole into its
  partial entry while the new record's bytes are rotated (a second 256-bit
  input to the partial entry).
- A lane with fewer than 16 free staging entries ranks behind the others
  for a new record, ahead of the open-record count.
- The interface's Lane choice and the plan's Short records and Long records
  sections describe these rules. The bench's lane-choice cases follow the
  new text: lane_choice_open is rewritten, and lane_choice_short,
  lane_choice_resume, lane_choice_free, lane_choice_same_beat and
  lane_choice_unaligned are new. The testbench changes were written from
  the new interface text without reading the trial RTL.

An earlier form of the trial freed the tag and record-sequence FIFO entries
early and made the tag FIFO 16 deep. Neither changed a figure once the
open-record rule was in, so both were left out: with that rule no lane stops
on sideband space in the 1,460 x 64 and 256 x 64 windows.

Results
-------

``make bench THREADS=4`` in the trial tree with the RTL and documents of the
patch and the bench of commit 31aa1b4 (the old lane-choice cases):

=======================================  ====================  ==================
bench window (beats per 1,000 cycles)    commit 78876aa        trial
=======================================  ====================  ==================
workload (64-byte segments and records)  998                   1,000
long8 / long4                            871 / 897             1,000 / 1,000
same64                                   974                   1,000
mixed 1,460 x 64, seeds 1 to 4           856 to 880            1,000 each
mixed 256 x 64, seeds 3, 9, 15, 17       765, 1,000, 755, 997  1,000 each
mixed 1,460 x 1,460, seeds 1 to 4        844, 902, 822, 855    851, 912, 952, 913
=======================================  ====================  ==================

Bench 15 of 16 items pass. The abort run fails on the old lane_choice_open,
as it must under the new rule: record A (104 bytes) is held open between
segments and no longer counts, so the later records each move down one
lane, and record D lands on lane 2, which the case holds not ready, with
more bytes than the lane holds, so the input blocks until the watchdog.
Coverage and mutants were not judged in that run, since they need every
bench run to pass. ``make latency``: worst case 10 cycles, limit 10.

With the whole patch (the new lane-choice cases too), ``make bench
THREADS=4`` passes: bench 16 of 16 (the runs take 67 s in all, against the
40 s after which the sign-off notes them as slow), coverage 3 of 3, mutants 2
of 2 (survivors 19 and 27, control 95, 96, 99, 104 and 110), and the rate
figures are those of the table. Every case that checks a new part of the
rule fails on the RTL of commit 31aa1b4, as it should (lane_choice_open, the
short and resumed rows, the 23-beat free-entry row and both same-beat rows
of 2,048 bytes and more). Their controls pass there.

Synthesis (``cells_by_unit.txt``, cells less buffers) against commit 31aa1b4,
whose synthesis gives the same 146,230 in run 029:

=======================  =========  =========  =======
unit                     31aa1b4    trial      change
=======================  =========  =========  =======
packers (four)           37,762     39,780     +2,018
steer                    6,823      7,488      +665
scanner                  25,307     26,289     +982
context pipeline         9,544      9,972      +428
staging pools (two)      27,461     27,513     +52
reorder                  16,302     16,182     -120
other                    23,031     23,077     +46
total                    146,230    150,301    +4,071
=======================  =========  =========  =======

The scanner and context pipeline have no RTL change in the trial. Their
growth comes with the new loads on the scanner's piece outputs in the
flattened synthesis and was not traced further. The sign-off's own count
runs about 550 above this one (146,775 against 146,230 on the same RTL), so
the trial would fail the size check.

The one window that misses
--------------------------

Every stall in the random 1,460 x 1,460 window is a lane out of staging
entries, none on sideband space. Each segment ends a record on a lane chosen
earlier and starts the next on a lane chosen now, without knowing the next
segment's flow. About one time in four that flow's first piece goes to the
lane that has just taken a new record. A lane holds 1,152 bytes (36 entries)
and keeps 0.6 of what it receives at full rate, so about 1,900 bytes in a
row fill it, and two such pieces can bring up to 2,900. Ranking lanes by free
space first raised this window to about 940 but dropped long8 and long4 to
864 and 918. The 16-free-entry key gains 30 to 70 without that loss. Closing
the window needs more staging per lane.

A cheaper packer path
---------------------

Loading the partial entry through 32 byte-wide clock gates, in place of the
hold select, brought the trial to 146,802 cells and passed every bench run
on the RTL. On the model that Yosys reads (the mutants check's unmutated
run) the pressure, rearm and 1,460 x 1,460 mixed runs failed with a wrong
first byte of an entry, and the same happened with the byte enables
registered on the plain clock. The cause was not found, so that form was
dropped.

Not done
--------

The trial was not laid out, and no synthesis of it was taken through the
sign-off's size check. The reset_both and reset_mixed failure at seed 3 of
the first trial tree (lane_flush high after crypto edge 17 in scan mode) did
not appear in this tree and was not diagnosed.
