BIST start read stale list data (bench run malformed_flush)
===========================================================

Run: ``signoff run signoff/swingle_fre.toml --only design,bench`` on the first complete RTL.

What failed
-----------

Eleven of the twelve bench runs passed. ``malformed_flush`` stopped at the BIST start that follows a row cut at
word 9 and a flush with end-of-row::

   BENCH FAIL at 64367.792 ns (clk cycle 7402): stream word 112 of channel 3 is db736dd7d8fa4012
   (channel 3 rows 7027..7029 columns 984..1001 count 18), expected db756dd766dec016
   (channel 3 rows 7029..7029 columns 870..891 count 22)

The smallest case was one row with six runs, then a BIST start: the first three active rectangles came out
right, the fourth and later ones as ``0000019000000000`` (first row 0, columns 0..0, count 0).

Diagnosis
---------

The first three entries of a list come from the merge engine's head cache, the rest from the list SRAM. At a
BIST start the channel's input stage pushes a flush marker and raises ``held`` in the next cycle. The idle flag
of the back end is registered and still showed the state before the marker, so ``held && drained`` was true for
a cycle. The BIST engine switched the list SRAMs to their BIST ports while the flush still read them, and the
entries read from the SRAM came back as March data.

Fix
---

The channel BIST engine now counts the drain only after ``held`` and the idle flags have stayed true for four
cycles in a row (the flags lag the marker by at most two).

============================ ============== =============
run                          before the fix after the fix
============================ ============== =============
bench runs passing           11 of 12       12 of 12
``malformed_flush``          fail at 7402   pass
``cycles_per_row``           16.00          16.00
============================ ============== =============

Not checked by this run: BIST on a netlist (gate-level simulation comes with the routed design).
