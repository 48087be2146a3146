.. ============================================================================
.. 009-extraction-eco.rst : the flow's extraction against sign-off's, and ECO
.. ============================================================================

Run 009: final extraction and the ECO stage
===========================================

Run 008 timed the top at +0.285 ns of setup slack at the slow corner, while
the flow's own final report of the same layout read -2.881 ns::

    TIMING madras_rx final slow setup: worst slack -2.881 ns, TNS -3165.165 ns
    CLOCK madras_rx clk slow: insertion 2.206 ns from the pad, 4.351 ns from the port

Every failing path started or ended at a pad. The flow's SPEF put 1.62 pF on
each bond-pad net, which has no routed wire::

    *D_NET *39407 1.61992
    ...
    4 *98625:pad 1.51897
    3 *39407:1 *98625:pad 3.33267

Diagnosis
---------

Both extractions run the same rules file on a database of the same layout.
The router's extractor also takes the pins of a net's cells for metal, and
the bond pad's LEF draws its pin as a 70 um square on every layer from Metal2
to TopMetal2 over obstructions of the same size. With the bond pad's pin
taken off ``afe_clk`` in a scratch session, the net fell from 1.620 pF to
0.023 pF. Sign-off's extraction writes routed nets alone (58,369 nets against
the flow's 58,417, the 48 pad nets missing) and times those nets with the pad
cell's pin capacitance. Two smaller differences came to light on the way: the
flow extracted with the estimate's 2 ohm per Via1 to Via4 cut where the kit's
LEF and sign-off give 20 ohm, and the flow read one nominal file at both
corners where sign-off scales its capacitance by 1.12 at the slow corner and
0.88 at the fast one.

Fix
---

``flow/scripts/extract.tcl`` sets the cut layers to the technology LEF's
resistance for the extraction only, writes the nets that have routed wires,
and reads one copy of the file a corner with the capacitance scaled by
``flow(rc_scale)`` into every scene of that corner. The final stage, the new
``eco`` stage, the partition's views, ``make <level>-spef`` and the hand-off
use it. On the layout of run 008 the flow then read +0.219 ns of setup at the
slow corner against sign-off's +0.285 ns.

The ``eco`` stage runs after ``final``: it extracts the final database the
same way, and where setup, hold, slew, capacitance or fanout fail in any mode
and corner it runs up to two rounds of design and timing repair with
incremental routing, then extracts and reports again. Its log and
``reports/eco.changes.rpt`` list each resized and inserted cell, and a run
with nothing to repair says so and writes the database unchanged. Sign-off,
the GDS, the views and the hand-off read its database.

Results
-------

The layout of run 008 was rebuilt through the ``eco`` stage on the same RTL.
The table below compares the flow's final slacks with ``signoff run --only
slack`` on the same build (ns). The partition's shift setup differs by 0.102
ns, because the flow reads the kit's standard-cell Liberty and sign-off
another revision of it; on sign-off's own parasitics the path to
``tag_6[27]/SCE`` gives 17.260 ns with the first and 17.394 ns with the
second. Everything else agrees within 0.05 ns.

==========  =====  ======  ===========  ==============  ==========  =============
Level       Mode   Corner  Setup, flow  Setup, sign-off Hold, flow  Hold, sign-off
==========  =====  ======  ===========  ==============  ==========  =============
madras_rx   func   slow    +0.176       +0.160          +0.186      +0.230
madras_rx   func   fast    +3.080       +3.090          +0.048      +0.070
madras_rx   shift  slow    +14.191      +14.204         +0.186      +0.230
madras_rx   shift  fast    +19.893      +19.882         +0.048      +0.070
ldpc_dec    func   slow    +0.395       +0.432          +0.206      +0.216
ldpc_dec    func   fast    +4.402       +4.420          +0.061      +0.069
ldpc_dec    shift  slow    +17.264      +17.366         +0.206      +0.216
ldpc_dec    shift  fast    +18.695      +18.741         +0.061      +0.069
==========  =====  ======  ===========  ==============  ==========  =============

The mode ``mbist`` gave the figures of ``func`` in both. On that layout the
``eco`` stage found nothing to repair at either level (``ECO ldpc_dec:
nothing to repair, the database is written unchanged``). With scratch
constraints whose uncertainty was raised by 0.45 ns for setup and 0.08 ns for
hold, it took the top from -0.340 to -0.084 ns of setup and from -0.032 to
+0.027 ns of hold with 221 cells resized and 469 inserted, routed with no
router marker or antenna fault. Those constraints were not committed. On the
RTL with the refined noise variance, the stage repaired the top's fast-corner
hold from -0.025 to +0.081 ns with 8 cells resized and 80 hold buffers
(``ECO madras_rx after round 1: setup 0.149 ns, hold 0.081 ns``).
