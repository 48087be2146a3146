.. ============================================================================
.. 018-kit-liberty.rst : sign-off on the kit's Liberty, release 1.1's build
.. ============================================================================

Run 018: sign-off timing and power on the kit's Liberty, release 1.1's build
============================================================================

Release 1.1 (commit da588d2, run 017) was signed off with the sign-off
command reading the standard-cell Liberty and the single-port SRAMs' Liberty
from the flow package's copies, standard cells at revision 0.1.3. The flow
and the project's own timing scripts read the kit's files, standard cells at
revision 0.1.4, so the layouts were built and repaired on one revision and
signed off on the other. Both levels' sign-off configurations now name the
kit's standard-cell Liberty at each corner (``[[corner]] lib``) and the kit's
Liberty of every SRAM (``[[macro]] lib``), from commit 99a9caf.

Nothing was built again. Both Liberty sets were run on release 1.1's build,
in a clean clone of da588d2, so that the effect of the Liberty is seen apart
from any design change. Commit 99a9caf's configurations were copied into
the clone as ``signoff/ldpc_dec_kitlib.toml`` and
``signoff/madras_rx_kitlib.toml``, each with ``name`` set to its level, and
each run had its own output folder::

    signoff run signoff/ldpc_dec.toml         -v --only slack,electrical,power,macros,clocks -j 3 --out OUT/ldpc_dec
    signoff run signoff/ldpc_dec_kitlib.toml  -v --only slack,electrical,power,macros,clocks -j 3 --out OUT/ldpc_dec_kitlib
    signoff run signoff/madras_rx.toml        -v --only slack,electrical,power,macros,clocks -j 3 --out OUT/madras_rx
    signoff run signoff/madras_rx_kitlib.toml -v --only slack,electrical,power,macros,clocks -j 3 --out OUT/madras_rx_kitlib

All four runs passed the five checks and ended with ``SIGNOFF PARTIAL ...
5 passed``, as a run with ``--only`` does. Below, "old" is the flow
package's Liberty and "new" the kit's.

What differs
------------

Only the standard-cell Liberty differs between the runs. Revision 0.1.4
gives about 200 input pins a rise and a fall capacitance range where
revision 0.1.3 gives the nominal value as both ends, for example
``sg13g2_a21o_1`` pin ``A1`` at the slow corner::

    0.1.3   rise_capacitance_range (0.00255682, 0.00255682);
    0.1.4   rise_capacitance_range (0.00238449, 0.00269146);

The timer loads late paths with the upper end and early paths with the
lower end, so setup and hold both lose a little. Apart from a few rows of
the scan flip-flops' checks and power tables, the delay tables differ by
under 1%.

The package's single-port SRAM files differ from the kit's in one attribute:
``A_DOUT`` has ``max_capacitance : "6.4e-14"``, a quoted value in farads in a
file whose unit is 1 pF, where the kit's file has ``0.064``. The old runs
read the sign-off command's own copies of these files (the ``liberty``
folder of each run), in which the attribute reads 0.064, and those copies
are byte for byte the kit's files. The package holds no two-port SRAM file,
so both sets read the kit's. The old runs therefore timed every SRAM on the
kit's data and checked the 64 fF limit on ``A_DOUT`` as the new runs do.

The top reads the partition's timing model (``ldpc_dec_slow.lib`` and the
others), which the flow writes with the kit's Liberty, in both runs.

Slack
-----

The tables give the worst setup and hold slack in ns, as the command's
figures give them. Setup includes recovery and output setup, and hold
includes removal and output hold. The partition's setup at the fast corner
is the recovery check from ``rst_n``, and the top's setup in shift is the
output setup of ``scan_out[0]``.

The partition's slack:

=====  =======  =========  =========  ======  ========  ========  ======
Mode   Corner   Setup old  Setup new  Change  Hold old  Hold new  Change
=====  =======  =========  =========  ======  ========  ========  ======
func   slow     +0.432     +0.389     -0.043  +0.216    +0.200    -0.016
func   typical  +3.522     +3.485     -0.037  +0.123    +0.114    -0.009
func   fast     +4.420     +4.383     -0.037  +0.069    +0.062    -0.007
mbist  slow     +0.432     +0.389     -0.043  +0.216    +0.200    -0.016
mbist  typical  +3.522     +3.485     -0.037  +0.123    +0.114    -0.009
mbist  fast     +4.420     +4.383     -0.037  +0.069    +0.062    -0.007
shift  slow     +17.366    +17.250    -0.116  +0.216    +0.199    -0.017
shift  typical  +18.243    +18.135    -0.108  +0.123    +0.114    -0.009
shift  fast     +18.741    +18.655    -0.086  +0.069    +0.062    -0.007
=====  =======  =========  =========  ======  ========  ========  ======

The top's slack:

=====  =======  =========  =========  ======  ========  ========  ======
Mode   Corner   Setup old  Setup new  Change  Hold old  Hold new  Change
=====  =======  =========  =========  ======  ========  ========  ======
func   slow     +0.246     +0.228     -0.018  +0.188    +0.179    -0.009
func   typical  +2.152     +2.131     -0.021  +0.105    +0.098    -0.007
func   fast     +3.120     +3.100     -0.020  +0.030    +0.021    -0.009
mbist  slow     +0.246     +0.228     -0.018  +0.188    +0.179    -0.009
mbist  typical  +2.152     +2.131     -0.021  +0.105    +0.098    -0.007
mbist  fast     +3.120     +3.100     -0.020  +0.030    +0.021    -0.009
shift  slow     +14.390    +14.375    -0.015  +0.188    +0.179    -0.009
shift  typical  +18.042    +18.029    -0.013  +0.105    +0.098    -0.007
shift  fast     +19.947    +19.935    -0.012  +0.030    +0.021    -0.009
=====  =======  =========  =========  ======  ========  ========  ======

The worst paths are of the same kind on both sets: the read data of
``u_llr1`` for the partition's setup, the write data into ``u_msg0`` and
``u_msg1`` for its hold, the read data of ``u_fft_buf`` for the top's setup
and the address of ``u_fb_a0`` for its hold. The partition's setup, old and
new::

    pass setup/func/slow_1p08V_125C: 0.43157 ns (at least 0), u_llr1.u_sram/A_DOUT[25] to u_llr1.rdata[25]$_DFFE_PN0P_/D
    pass setup/func/slow_1p08V_125C: 0.38861 ns (at least 0), u_llr1.u_sram/A_DOUT[26] to u_llr1.rdata[26]$_DFFE_PN0P_/D

The top's hold at the fast corner, old and new, into the SRAM ``u_fb_a0``::

    pass hold/func/fast_1p32V_m40C: 0.030351 ns (at least 0), u_core.u_estimator_path.u_frame_store.macro_addr[0][4]$_DFFE_PN0P_/Q to u_core.u_estimator_path.u_frame_store.u_fb_a0.u_sram/A_ADDR[4]
    pass hold/func/fast_1p32V_m40C: 0.021102 ns (at least 0), u_core.u_estimator_path.u_frame_store.macro_addr[0][4]$_DFFE_PN0P_/Q to u_core.u_estimator_path.u_frame_store.u_fb_a0.u_sram/A_ADDR[4]

Electrical, macros and clocks
-----------------------------

The electrical check passed its 28 items at both levels on both sets, with
no pin over a slew, capacitance or fanout limit. The partition's
``max_capacitance.rpt`` of the new run names ``A_DOUT[0]`` of the two-port
SRAM ``u_llr1`` as its worst pin at every corner::

    u_llr1.u_sram/A_DOUT[0]                64.000000   56.870083    7.129917 (MET)

The table below gives that pin's load against the kit's 64 fF limit.

=======  ===========  ===========  ============
Corner   Old (fF)     New (fF)     New margin
=======  ===========  ===========  ============
slow     56.55        56.87        7.13 fF
typical  51.00        51.40        12.60 fF
fast     45.53        45.97        18.03 fF
=======  ===========  ===========  ============

The load grows by 0.32 to 0.44 fF with the gates' pin capacitance. The report
lists only the worst pin, so the single-port SRAMs' ``A_DOUT`` loads at the
partition are below 56.87 fF but are not given. At the top the report lists
only the 20 pad pins that face the board (10 pF, which the check leaves to
the pads' delay tables), so no ``A_DOUT`` load of the top's eight SRAMs is
given. Its check found no pin over a limit, so none of them is over 64 fF.

The macros check passed its 11 items at the partition and 15 at the top on
both sets, each SRAM placed at the level with ``0 differences from the LEF``
for its Liberty. The clocks check passed its 15 and 27 items on both sets.
The table below gives its figures.

=====================================  ==========  ==========
Figure                                 Old         New
=====================================  ==========  ==========
Partition insertion, slow (ns)         1.199       1.196
Partition skew (ns)                    0.084       0.084
Partition clock slew, typical (ps)     55.3        57.3
Top insertion, slow (ns)               2.084       2.081
Top skew (ns)                          0.550       0.552
Top clock slew, typical (ps)           58.2        59.8
=====================================  ==========  ==========

Power
-----

The power check runs the chip workload at the typical corner::

    pass total: 110.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    pass total: 110.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    note: each ldpc_dec counts with the 61.74 mW of its own run

The table below gives the figures of each level in mW, by kind and by group.

=============  =============  =============  ======  =======  =======  ======
Figure         Partition old  Partition new  Change  Top old  Top new  Change
=============  =============  =============  ======  =======  =======  ======
Total          61.74          62.16          +0.42   110.52   110.82   +0.30
Internal       52.08          52.07          -0.01   37.32    37.31    -0.01
Switching      9.65           10.08          +0.43   11.45    11.75    +0.30
Leakage        0.0094         0.0094         0       0.0152   0.0152   0
Clock          10.49          10.77          +0.28   13.19    13.48    +0.29
Sequential     30.33          30.34          +0.01   30.73    30.72    -0.01
Combinational  3.77           3.91           +0.14   0.75     0.77     +0.02
Macros         17.15          17.15          0       62.09    62.09    0
Pads           0.00           0.00           0       3.77     3.77     0
=============  =============  =============  ======  =======  =======  ======

Switching power grows with the wider pin capacitance, by 4.5% at the
partition. The top's internal, switching and leakage figures leave the
partition out, and its macro group holds the partition at 61.74 mW. That
figure is the partition's run under ``build/signoff``, which is release
1.1's run on the package's Liberty, and the top's new run took it too. The
partition's new run gives 62.16 mW, so the top on the kit's Liberty alone
would read about 0.42 mW more than 110.82 mW. The top must be run after the
partition's own run on the kit's Liberty in ``build/signoff`` to count it.

Endpoints that move most
------------------------

The worst slack in the functional mode moves by at most 0.043 ns, but
single paths move more.
``make liberty-compare`` (``scripts/liberty_compare.tcl`` in ``sta``, four
sessions of one thread, and ``scripts/liberty_compare.py``) times each
level's hand-off netlist, parasitics and functional constraints on each
set, setup at the slow corner and hold at the fast corner, and lists the
endpoints whose worst slack changes most. It ran in the working tree on
release 1.1's hand-off views in 2.5 minutes, with ``BUILD`` set to a folder
of its own::

    make liberty-compare BUILD=... LIBERTY_COMPARE_VIEWS=.../build/handoff

The old set reads the package's files as they are, whose one differing SRAM
attribute does not enter the slack. The parasitics are the hand-off files,
not the sign-off command's extraction, and the top reads the partition's
timing model, so its own paths do not move at the top. The table below
gives the five endpoints of each level and check whose slack moved most, in
ns. In the endpoints, ``...`` stands for ``u_core.u_estimator_path.`` and
``....`` for ``u_core.u_front_end.u_fft_engine.``.

=========  =====  ====================================================  =====  =====  ======
Level      Check  Endpoint                                              Old    New    Change
=========  =====  ====================================================  =====  =====  ======
ldpc_dec   setup  ``g_lane[2].u_lane.update_fail$_DFF_PN0_/D``          1.157  0.871  -0.286
ldpc_dec   setup  ``u_edge_gen.shift_1[6]$_DFFE_PN0P_/D``               1.804  1.531  -0.273
ldpc_dec   setup  ``u_edge_gen.column_1[2]$_DFFE_PN0P_/D``              1.825  1.552  -0.273
ldpc_dec   setup  ``u_edge_gen.shift_1[4]$_DFFE_PN0P_/D``               1.791  1.519  -0.272
ldpc_dec   setup  ``g_lane[7].u_lane.update_fail$_DFF_PN0_/D``          1.295  1.023  -0.272
ldpc_dec   hold   ``g_lane[0].u_lane.search_q[0]$_DFF_PN0_/D``          0.601  0.544  -0.057
ldpc_dec   hold   ``g_lane[2].u_lane.search_magnitude[6]$_DFF_PN0_/D``  0.651  0.607  -0.044
ldpc_dec   hold   ``g_lane[0].u_lane.search_magnitude[0]$_DFF_PN0_/D``  0.689  0.645  -0.044
ldpc_dec   hold   ``g_lane[2].u_lane.search_magnitude[4]$_DFF_PN0_/D``  0.665  0.622  -0.043
ldpc_dec   hold   ``g_lane[2].u_lane.search_magnitude[2]$_DFF_PN0_/D``  0.644  0.601  -0.043
madras_rx  setup  ``....u_butterfly.s3_slice_im[26]$_DFF_PN0_/D``       1.733  1.320  -0.413
madras_rx  setup  ``....u_butterfly.s3_slice_im[25]$_DFF_PN0_/D``       1.682  1.269  -0.413
madras_rx  setup  ``....u_butterfly.s3_slice_im[24]$_DFF_PN0_/D``       1.853  1.451  -0.402
madras_rx  setup  ``....u_butterfly.s3_slice_im[23]$_DFF_PN0_/D``       2.080  1.694  -0.386
madras_rx  setup  ``....u_butterfly.s3_slice_im[22]$_DFF_PN0_/D``       2.248  1.871  -0.377
madras_rx  hold   ``...u_frame_store.u_fb_a1.u_sram/A_DIN[60]``         0.720  0.650  -0.070
madras_rx  hold   ``...u_frame_store.u_fb_a0.u_sram/A_DIN[60]``         0.720  0.650  -0.070
madras_rx  hold   ``...u_chan_est.r1_interf_im[7]$_DFF_PN0_/D``         0.792  0.727  -0.065
madras_rx  hold   ``...u_chan_est.r1_hs_re[7]$_DFF_PN0_/D``             0.810  0.745  -0.065
madras_rx  hold   ``...u_chan_est.r1_interf_im[8]$_DFF_PN0_/D``         0.787  0.722  -0.065
=========  =====  ====================================================  =====  =====  ======

Each of the butterfly's endpoints is reached from ``s2_product_ir[1]``
through a carry chain of 30 gates, 26 of them ``a21oi``, ``o21ai``, ``a21o``
or ``a22oi``. Each net of the chain loads about 11 fF where it loaded 9 fF,
most stages are 10 to 20 ps slower, and the arrival grows by 0.427 ns.
The partition's largest move, 0.286 ns, is on a path of 28 gates. The worst
slack moves less, as the tool's lines give::

    ldpc_dec setup at the slow corner: 18557 endpoints in both, 0 only on the package's Liberty, 0 only on the kit's
        worst slack 0.424 ns on the package's Liberty, 0.402 ns on the kit's (-0.022)
    madras_rx setup at the slow corner: 21580 endpoints in both, 0 only on the package's Liberty, 0 only on the kit's
        worst slack 0.266 ns on the package's Liberty, 0.249 ns on the kit's (-0.017)
    madras_rx hold at the fast corner: 21531 endpoints in both, 0 only on the package's Liberty, 0 only on the kit's
        worst slack 0.057 ns on the package's Liberty, 0.042 ns on the kit's (-0.015)

At the partition, the paths from its inputs fail hold under the hand-off
constraints alone, which give every input a minimum input delay of 0 ns
against a clock tree of about 0.5 ns at the fast corner (worst -0.313 ns
old and -0.329 ns new, ``dec_ready`` into ``dec_ready_q``). The top times
those paths through the partition's model, so the tool also gives the worst
slack of the paths between instance pins, +0.071 ns old and +0.061 ns new.

The target was seen to fail on a folder without views, where every session
stopped and make ended with an error::

    Error: liberty_compare.tcl, 18 input .../no_such_views/ldpc_dec.v is missing or empty
    FAIL liberty_compare: session ldpc_dec package setup

``scripts/liberty_compare.py`` also stopped on a table with an edited row
(``FAIL liberty_compare: ...madras_rx_kit_hold.tsv:5 not understood``).

Not checked
-----------

The single-port SRAMs' ``A_DOUT`` loads are not given by any report of these
runs, only bounded by the check's pass. The top's power counts the partition
on the package's Liberty, as above. The endpoint comparison covers the
functional mode only and leaves out the typical corner.
