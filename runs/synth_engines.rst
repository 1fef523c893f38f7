Synthesis cell counts and the ENGINES choice
============================================

We synthesized the first complete RTL for ``ENGINES`` = 1, 2 and 3 with ``make synth-variants``, and
ENGINES = 1 and 2 once more with the ABC script that the flow calls its area script. All five runs
read the same uncommitted RTL, an earlier version of the one in commit 2063a04. Synthesis keeps each
unit of the plan as its own module until mapping, so the counts below are exact per unit.

Cells by unit
-------------

=================== ======== ========= ========= ========= ========================
unit                 copies   E = 1     E = 2     E = 3     plan (cells per copy)
=================== ======== ========= ========= ========= ========================
``match_engine``     E        27,166    55,487    83,626    16,000
``ungranted_counts`` 1        33,552    45,715    64,821    18,000
``voq_bank``         16       9,794     9,756     9,718     700
``grant_issue``      1        6,141     6,141     6,141
``event_counters``   1        4,391     4,414     4,460
``link_input``       32       992       992       992
``ahb_slave``        1        933       933       933
top-level glue       1        309       307       307
total                         83,278    123,745   170,998   about 50,000 at E = 1
placed estimate               91,878    134,954   185,157
=================== ======== ========= ========= ========= ========================

The last four rows of the plan's budget (links, issue, AHB and counters, 4,500 cells) come to 12,466
here. Flops are 9,461 at E = 2 (1,953 in each engine, 2,346 in the counts, 1,251 in the issue
register). The placed estimate adds four hold buffers on each of the 34 input nets of every macro
(2,176), one hold buffer for every four scan flops, one tree buffer for every 20 clock sinks and 5% of
the cells for repair. It is written at the end of ``units.txt`` by the synthesis script.

Each engine costs about 40,000 cells: 27,000 in ``match_engine`` and 13,000 to 19,000 more in the
request filter of ``ungranted_counts``, which grows with the engines it serves. Without engines the
block is about 43,000 cells, so no value of ``ENGINES`` comes near the 50,000 placed instances of the
specification.

Decision
--------

``ENGINES`` = 1 lies nearest 50,000 (91,900 placed, 1.8 times the figure). We recommend it as the
RTL default, and we ran the first placement with it. On commit 2063a04 the same setting gave 80,520
cells at synthesis and 86,922 after placement and repair, before the clock tree and hold repair. The two units that exceed their plan by most,
``match_engine`` (1.7 times per copy) and ``ungranted_counts`` (1.9 times at one engine), are where
the RTL must shrink before the outline is fixed.

Synthesis settings
------------------

The settings follow the closing notes for ASAP7 at more than 20,000 cells:

- No adder map, so full and half adders are not extracted to ``FAx1`` and ``HAxp5``. Adders and
  comparators are mapped through the Kogge-Stone carry tree of the platform's ``lcu_kogge_stone.v``.
- ``synth -noabc``: the generic ABC pass is skipped and the gates go straight to the Liberty mapping.
- LVT and RVT only. Flops take the first (LVT), and SLVT is kept for repair under the 35% bound.
- ``DFFHQx4`` is dont_use, so every flop maps to a ``DFFHQN`` with an ``SDFH`` twin.
- Yosys ``clockgate`` gates register enables of four flops or more with ``ICGx1_ASAP7_75t_R``. It
  There are 135 clock gates at E = 1, the coarse gates of the RTL included.

The two ABC scripts compare as follows on the same RTL:

========================= =========== =========== =========== ===========
script                     E = 1 cells E = 1 um2   E = 2 cells E = 2 um2
========================= =========== =========== =========== ===========
speed (kept)               83,278      9,439       123,745     13,722
area (one ``map -B 0.9``)  93,196      10,116      137,909     14,657
========================= =========== =========== =========== ===========

The speed script gives 11% fewer cells and 7% less area, at about twice the run time (653 s against
365 s at E = 1, 1,202 s against 575 s at E = 2, almost all in ABC). We kept it. E = 3 took 2,026 s.

Unchecked
---------

- The counts come before scan, tree and repair. The placed count is confirmed at placement.
- Timing of the two scripts has not been compared after placement.
- All but 32 of the 7,514 flops at E = 1 carry their register's name. The 32 keep a generated
  name.
