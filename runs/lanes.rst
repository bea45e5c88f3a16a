Run-extractor lanes
===================

Run: ``make synth-lanes`` (synthesis of ``fre_channel`` at the slow corner with ``LANES`` = 2, 4, 6 and 8,
scan not yet inserted). Logic cells leave out buffers and ties, as sign-off's size check counts them.

===== =========== ========= ========= ====================
LANES logic cells all cells registers estimated slack (ns)
===== =========== ========= ========= ====================
2     11,617      12,113    3,109     0.08
4     12,895      13,515    3,134     0.04
6     14,178      14,822    3,158     0.03
8     15,094      15,693    3,183     0.04
===== =========== ========= ========= ====================

The top's own logic is 7,603 logic cells (8,126 in all, 3,681 registers) against the plan's 12,000, mostly
because its input FIFOs and the BIST status registers are flops and the queue's banks are SRAMs.

Decision
--------

``LANES`` = 8 comes nearest to the planned 17,000 cells per partition, so it is the value of the design. It also
widens the throughput condition: a word may hold up to eight fragments without a stall. The estimated slack is
the same at every lane count, since the critical path is in the merge engine, not the extractor.

At ``LANES`` = 8 the synthesis self-check simulated 21 of its steps instead of proving them, so equivalence of the
netlist with the RTL is proved separately (CI proves the placed netlist).
