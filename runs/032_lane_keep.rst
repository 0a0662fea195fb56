Run 032: flows keep their lane across record boundaries (RTL)
==============================================================

The rate repair of commit 4b573ff kept a flow on its lane only when a record
of 2,048 bytes or more ended inside a beat whose ending fragment began at a
beat's first byte. The bench's long run, eight and four flows in turn with
16 KB records from a record start, then reached 1,000 beats per 1,000 cycles,
but other record sizes and start points did not, and some were slower than
before the repair. Run 032 changes the lane choice in the steer unit and
adds ten windows to the bench's long run. It is an RTL and bench run: no
layout was made from it.

Causes
------

- A record that ends on the last byte of a beat leaves no piece of the next
  beat on its lane, so the same-beat exception did not apply. The flow's
  lane had just taken most of the segment, ranked behind the others on the
  free-entry key, and the new record left it. With 2,048-byte records every
  boundary falls there, and the flows paired again as neighbours.
- Records under 2,048 bytes always left the lane at the boundary, so the
  pairing of flows f and f + 4 was lost at each record (eight flows with
  2,000-byte records, four flows with 2,000-byte records).
- Six flows in turn pair two segments apart when the fifth flow's first
  record is placed, and no rule tried moves them.
- Random flows with 16 KB records: each lane holds the open records of about
  four flows, and two segments in a row on one lane exceed its staging.

Change
------

- The same-beat exception applies to records of 1,536 bytes or more (header
  included). Such a record is longer than a 1,460-byte segment, so it ends in
  a fragment that began at a segment's first byte, and its packer can take
  both pieces in one cycle.
- When such a record ends on the last byte of a beat and the segment goes
  on, its lane is exempt from the free-entry key in the next beat. The
  steer keeps the lane as a one-hot register (``edge_keep``), set from the
  merged lane in the pass that ends the record, so the ranking still starts
  from flops.
- Synthesis of the changed RTL: 162,663 cells, 14,577 of them buffers or
  ties, that is about 148,072 logic cells against 148,019 at commit 4b573ff
  (limit 150,000).

Limits tried
------------

The limit was chosen from three settings, measured with windows of the same
conditions as the bench's (8,000 cycles of warm-up, 20,000 measured,
completions 10 to 60 crypto cycles after the eor word, four seeds of a
scratch seeding, so the seeds are not the bench's):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - workload
     - 2,048, ending inside a beat only (commit 4b573ff)
     - 256, both rules
     - 1,536, both rules
   * - 8 flows in turn, 1,000-byte records
     - 995 to 996
     - 860
     - 995
   * - 8 flows in turn, 2,000 / 2,048 / 3,000 / 4,096 / 12,000
     - 787 to 990
     - 1,000
     - 1,000
   * - 8 flows in turn, 16 KB from random points
     - 995 to 1,000
     - 1,000
     - 1,000
   * - 6 flows in turn, 16 KB
     - 969
     - 969
     - 969
   * - 4 flows in turn, 2,000-byte records
     - 967 to 991
     - 1,000
     - 1,000
   * - 16 random flows, 1,460-byte records
     - 851 to 952
     - 701 to 751
     - 870 to 922
   * - 16 random flows, 16 KB
     - 707 to 730
     - 719 to 739
     - 719 to 739

The first column is the bench's ``turn`` and ``mixed`` test at seeds 1 to 4
on the RTL of commit 4b573ff; the other two are the scratch windows. At 256
bytes a 1,000-byte record that starts and ends in one segment still leaves
its lane (its packer holds a partial entry), while one that ends in the next
segment stays, and the mix of the two lost the pairing more often than
leaving every time. Random flows with 1,460-byte records then kept whole
segments on one lane. At 1,536 bytes neither mix changes, and every in-turn
mix of records longer than a segment reaches 1,000.

Bench windows
-------------

The long run measures each workload's seed-1 window after a reset released
at the power-on phase of the two clocks, because a window from a record
start depends on that phase more than on its seed (the four seeds of the
``turn`` test sample four phases). Its figures on the RTL of commit 4b573ff
and on this change:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - window
     - commit 4b573ff
     - this change
   * - turn8x1000_seed1
     - 995
     - 995
   * - turn8x2000_seed1
     - 945
     - 1,000
   * - turn8x2048_seed1
     - 961
     - 1,000
   * - turn8x3000_seed1
     - 990
     - 1,000
   * - turn8x4096_seed1
     - 976
     - 1,000
   * - turn8x12000_seed1
     - 978
     - 1,000
   * - turn8x16384_random_seed1
     - 995
     - 1,000
   * - turn6x16384_seed1
     - 969
     - 969
   * - turn4x2000_seed1
     - 967
     - 1,000
   * - mixed1460x16384_seed1
     - 730
     - 730
   * - long8, long4, same64, workload, mixed 1,460 x 64 and 256 x 64
     - 1,000
     - 1,000
   * - mixed1460x1460, seeds 1 to 4
     - 851, 912, 952, 913
     - 851, 912, 952, 913

Every bench run but one passes on the change (a Verilator build of the
bench, each run started by hand with its plusargs): the lane-choice case for
the same-beat exception still expected the 2,048-byte limit and failed on a
2,047-byte record that now keeps its lane. The case was rewritten from the
interface's new text to the 1,536-byte limit, with a new check for a record
that ends on a beat's last byte (commit bf40a8e). On a separate build of the
changed RTL, forward then abort and long then same pass with it; on the RTL
of commit 4b573ff the three new checks fail::

  lane choice where a record of 1536 bytes ends (last piece alone): record ... started on lane 2, expected lane 0
  lane choice where a record of 1536 bytes ends (long last piece): record ... started on lane 2, expected lane 0
  lane choice where a record of 1536 bytes ends on a beat's last byte (segment goes on): record ... started on lane 1, expected lane 0

A build of commit 80cde65, which holds both bench changes, ends all twelve
runs in BENCH PASS with the figures above. The latency test (``make
latency``) gives 10 cycles on the changed RTL.
Coverage, mutants and gate-level simulation were not run on it.

Not done
--------

- Eight flows in turn with 1,000-byte records stay at 995: a record that
  starts and ends in one segment leaves its packer a partial entry, and
  packing its end and the next record in one cycle needs a second rotator in
  each packer.
- Six flows in turn stay at 969; a rule that moves a flow off a lane that was
  busy when its segment began was not built.
- Random flows with 16 KB records stay near 720; they need more staging per
  lane.
- No layout carries this change yet. Run 031 is of commit 4b573ff.
