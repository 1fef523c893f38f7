Repeatable rebuild: the tree stage and two clean runs
=====================================================

Runs ``e10_release`` and ``e12_clean`` gave two layouts from the same inputs: synthesis through placement matched
byte for byte, and the tree stage's detailed placer then mirrored one cell more in ``e12_clean`` (global route after
the tree read -27.9 and -28.7 ps). Commit 7568a96 traced the difference to the mirroring pass, whose order of
equal-length nets followed their memory addresses in a session that had added nets (37,946 or 37,945 cells
mirrored from one placed database), and moved the pass into a session of its own (``flow/mirroring.tcl``). The
evidence for that fix was taken on a machine that is gone, so this record takes it again, on this session's
machine (15 cores), at the pinned thread counts (``NUM_THREADS`` 4, ``DETAIL_ROUTE_THREADS`` 12).

The tree stage four times from one placed database
---------------------------------------------------

The placed database is that of run ``e15_candidate`` (``make signoff`` in a fresh clone of 55f16a5 with an empty
build folder). Its ``build/flow`` folder, stamps included, was copied into three more fresh clones of 55f16a5, and
``make cts`` ran in each; the stamps left every earlier stage as it was. Two ran side by side with address-space
randomization on (the machine's setting, ``randomize_va_space`` 2) and one under ``setarch -R``, with it off.

================  =======================  ================  ======================
Run               Randomization            Cells mirrored    ``cts.odb`` SHA-256
================  =======================  ================  ======================
``e15_candidate`` on                       38,070            958b90625a1a299b...
copy 1            on                       38,070            958b90625a1a299b...
copy 2            on                       38,070            958b90625a1a299b...
copy 3            off (``setarch -R``)     38,070            958b90625a1a299b...
================  =======================  ================  ======================

All four databases are equal byte for byte.

Three clean runs
----------------

``e15_candidate`` (55f16a5), ``e15_release`` (a926eb6) and a third run at 5b7b1e9 are each ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, started over four hours. The later commits
change only the metal-only ECO, its make rules, tests and documents, so every base stage has the same inputs in all
three. Their stage databases compare as follows (SHA-256, first 16 digits); the third run was stopped in its pin
access stage, to leave the machine to the whole-die deck.

==================  ==================  ==================  ==================
Stage database      ``e15_candidate``   ``e15_release``     5b7b1e9
==================  ==================  ==================  ==================
``place.odb``       b5c3edabde30ae0c    b5c3edabde30ae0c    b5c3edabde30ae0c
``cts.odb``         958b90625a1a299b    958b90625a1a299b    958b90625a1a299b
``route_global``    a2cec1e0ae4eff9a    a2cec1e0ae4eff9a    a2cec1e0ae4eff9a
``route.odb``       c2d8da69d657104c    c2d8da69d657104c    c2d8da69d657104c
``eco.odb``         7f8afe2655b32491    7f8afe2655b32491    7f8afe2655b32491
``eco_route.odb``   f7b6bcca5a091a08    f7b6bcca5a091a08    f7b6bcca5a091a08
``final.odb``       f9e0565041144edb    f9e0565041144edb    not reached
``final.def``       d82b8f565769b0b8    d82b8f565769b0b8    not reached
``final.v``         a4461787daf43d71    a4461787daf43d71    not reached
==================  ==================  ==================  ==================

The final SPEF files differ only in their ``*DATE`` line. The two base GDS files differ in 1,116 bytes, and
``scripts/mask_diff`` on them found no difference on any mask. So a clean rebuild gives
one layout at the pinned thread counts, and the figures of either run stand for the other.
