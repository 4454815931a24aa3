Runs
====

Every run of trc_slice that decided something is listed here, and each from
trc_slice-03 on has a record beside this file. Timing is at SS. Figures before
routing come from placement estimates, and those of routed databases from
sign-off's extraction. A dash marks a figure that the run did not measure.

============  ======================================  ===============  ========  ======  ========  ========  =====  ================================
Run           State                                   Stage reached    WNS (ps)  TNS     Hold WNS  Overflow  DRC    Area
============  ======================================  ===============  ========  ======  ========  ========  =====  ================================
trc_slice-01  RTL with 16 heavy-hitter entries        placement        +172      0       ``-``     ``-``     ``-``  ``-``
trc_slice-02  c584d26, 18 heavy-hitter entries        placement        +116.3    0       ``-``     ``-``     ``-``  24,010 cells, 55.7%
trc_slice-03  c584d26                                 clock tree       +17.6     0       +35.1     ``-``     ``-``  hold buffers 6.7%
trc_slice-04  chains by placement, tree on M5         clock tree       +1.1      0       +23.9     ``-``     ``-``  4,381.7 um2, hold buffers 6.45%
trc_slice-05  as trc_slice-04                         GDS              +23.7     0       +2.7      0         0      4,390.5 um2, 61.8%
trc_slice-06  sign-off of trc_slice-05                SIGNOFF FAIL     +23.7     0       +2.7      0         0      4,390.5 um2, 61.8%
trc_slice-07  routed ECO on trc_slice-05              detailed route   ``-``     ``-``   ``-``     ``-``     ``-``  six buffers added, not written
trc_slice-08  sign-off of trc_slice-05, recorded       SIGNOFF FAIL     +23.7     0       +2.7      0         0      4,390.5 um2, 61.8%
trc_slice-09  fd9b216, regfile clock buffers, M5 2.7   GDS              +22.9     0       +6.0      0         0      4,333.0 um2, 61.1%
trc_slice-10  sign-off of trc_slice-09, recorded       SIGNOFF PASS     +22.9     0       +6.0      0         0      4,333.0 um2, 61.1%
trc_slice-11  1b127c6, boundary hold margin -25 ps     SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-12  71c5028 from an empty build, recorded    SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-13  f2e2918 from an empty build, recorded    SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-14  9d5ee26 release build, recorded          SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-15  262d8f4 release build, recorded          SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-16  da1c28d release 1.1 run, recorded        SIGNOFF PASS     +5.3      0       +3.9      0         0      4,362.6 um2, 61.5%
trc_slice-17  f897b1f release 2.0, first build        SIGNOFF FAIL     +25.6     0       -1.0      0         0      4,423.2 um2, 62.2%
trc_slice-18  d4f920f ECO on trc_slice-17, dev.      SIGNOFF PASS     +26.4     0       +14.4     0         0      4,432.9 um2, 62.3%
trc_slice-19  5954e2b release 2.0 run, recorded      SIGNOFF PASS     +26.4     0       +14.4     0         0      4,432.9 um2, 62.3%
============  ======================================  ===============  ========  ======  ========  ========  =====  ================================

The DRC column counts markers that sign-off judges. The 14,195 markers in rules
that stock ASAP7 blocks also break are not counted. trc_slice-07 stopped with
DRT-1231 and wrote no database. trc_slice-08 and trc_top-04 repeated the
sign-off of the same layouts with ``--record``. trc_slice-09 rebuilt the
slice with the fixes for the three checks that trc_slice-08 had left open,
and trc_slice-10 signed it off with ``--record``, which rewrote the slice's
lines of ``runs/signoff.csv``. trc_slice-11 rebuilt the slice with the
boundary hold margin and was signed off with ``--record`` in both
configurations, the functional one and the shift variant. trc_slice-12 is the
same slice built by ``make signoff`` from an empty build/ folder, with views
that carry its extracted wires; its layout and figures equal trc_slice-11's,
and it also passed ``signoff run --release`` in both configurations.

trc_top
-------

The runs of trc_top from placement on, each from trc_top-01 on with a record
beside this file. Timing and figures follow the same rules as above. The hold
WNS of trc_top-03 is that of shift mode, and functional hold was +11.1 ps.

============  ========================================  ===============  ========  ======  ========  ========  =====  ================================
Run           State                                     Stage reached    WNS (ps)  TNS     Hold WNS  Overflow  DRC    Area
============  ========================================  ===============  ========  ======  ========  ========  =====  ================================
top place A   c584d26, 400 ps scan budgets              placement        -5.6      ``-``   ``-``     ``-``     ``-``  ``-``
top place B   72945c3, scan budgets a fifth of period   placement        +173.1    0       +12.1     ``-``     ``-``  11,479 cells, 1,765.0 um2
trc_top-01    placement rebuilt, placed slice views     clock tree       -696.0    ``-``   -802.0    ``-``     ``-``  stopped at RSZ-0060
trc_top-02    slice views from its clock tree           global route     +0.1      0       +15.0     0         ``-``  2,126.0 um2, hold buffers 10.05%
trc_top-03    sign-off of trc_top-02 after routing      SIGNOFF FAIL     +25.6     0       -316.2    0         34     2,126.0 um2, 74.6%
trc_top-04    sign-off of trc_top-02, crossings listed  SIGNOFF FAIL     +25.6     0       -316.2    0         34     2,126.0 um2, 74.6%
trc_top-05    trial on views with the slice's tree      GDS              ``-``     ``-``   ``-``     0         ``-``  4,042 hold buffers after the tree
trc_top-06    on trc_slice-09, 70576ae                  layout checks    -70.9     ``-``   -88.7     0         0      7.89% hold buffers
trc_top-07    89cf3e2, fixes of trc_top-06              GDS              +77.1     0       +9.2      0         ``-``  2,053.6 um2, 7.68% hold buffers
trc_top-08    sign-off of trc_top-07, recorded          SIGNOFF OPEN     +59.2     0       -179.1    0         0      2,053.6 um2
trc_top-09    1b127c6, lockup latches, phase network    SIGNOFF FAIL     +85.5     0       -15.4     0         1      8.00% hold buffers
trc_top-11    e66d0fa, routed ECO, recorded             SIGNOFF FAIL     +102.6    0       -24.5     0         1      2,043.0 um2, 6.85% hold buf.
trc_top-12    4ba4866, bypasses, recorded               SIGNOFF FAIL     +53.6     0       -61.2     0         14k    2,027.5 um2
trc_top-13    ECO of 2b9f9d5 on trc_top-12, recorded    SIGNOFF FAIL     +46.1     0       -13.0     0         0      2,051.2 um2, 6.53% hold buf.
trc_top-14    two ECO rounds of 7ae81bc, recorded       SIGNOFF PASS     +64.8     0       +5.6      0         0      2,063.3 um2, 7.06% hold buf.
trc_top-15    71c5028 from an empty build               SIGNOFF FAIL     ``-``     ``-``   ``-``     0         ``-``  stopped in its last checks
trc_top-16    ECO of 798ce98, config c94f94d, recorded  SIGNOFF PASS     +8.8      0       +9.8      0         0      2,050.1 um2, 6.54% hold buf.
trc_top-17    f2e2918 empty build, ECO 1c19bed, rec.    SIGNOFF FAIL     +19.6     0       +8.6      0         0      2,040.7 um2, 5.53% hold buf.
trc_top-18    release build, ECO 4acfcf3, recorded      SIGNOFF PASS     +30.9     0       +10.0     0         0      2,044.8 um2, 5.58% hold buf.
trc_top-19    262d8f4 release build, recorded           SIGNOFF PASS     +30.9     0       +10.0     0         0      2,044.8 um2, 5.58% hold buf.
trc_top-20    da1c28d release 1.1 run, recorded         SIGNOFF PASS     +30.9     0       +10.0     0         0      2,044.8 um2, 5.58% hold buf.
trc_top-21    e487bc6 on trc_slice-17, ECO all nets     sign-off groups  +99.6     0       +9.0      0         ``-``  494 cells changed, all nets rerouted
trc_top-22    af69222 on trc_slice-18, rehearsal       ECO, failed      ``-``     ``-``   ``-``     0         3      route left 1 short, ECO 3
trc_top-23    b0098de, strips closed to global route   sign-off, dev.   +41.7     0       +9.0      0         0      2,088.4 um2, 73.8%
trc_top-24    5954e2b release 2.0 run, recorded        SIGNOFF PASS     +41.7     0       +9.0      0         0      2,088.4 um2, 73.8%
eco_slew-01   ECO round 1 of c2a5a80 on trc_top-19      ECO, one round   +19.5     0       +5.1      0         0      worst signal slew 272.8 ps at SS
============  ========================================  ===============  ========  ======  ========  ========  =====  ================================

The WNS and hold of trc_top-06 and trc_top-08 are the worst over both modes
(shift mode in each case); the figures of trc_top-07 are those of the flow
after the tree. trc_top-09's sign-off was stopped after 25 groups; its WNS is
the flow's after the tree. The WNS of trc_top-11 is the functional one, since
the slice lockup latches borrow time in shift mode, and its hold is that of
shift mode; it was recorded with its shift variant, as were trc_top-12 to
trc_top-14, whose WNS is also the functional one and whose hold is the worst
over both modes. trc_top-12's DRC column counts the markers that the ECO's
early extraction left (about 14,000); trc_top-13 and trc_top-14 repair the
routed database of trc_top-12. trc_top-15 failed the electrical and clocks
checks (slew on three nets held constant, port skew on one register), and its
runs were stopped before mutants and DRC; trc_top-16 is the same build rerun
from its ECO stage with the fixes, signed off, and recorded again once its
configuration named the slice's functional run. trc_top-17 failed only the
clocks check (port skew on an early root-flag register, and clock slew at
TT on registers that the ECO moved); it is the first top whose flat timing
passes. trc_slice-14 and trc_top-18 came from one make from an empty build/
folder that was started while the top's ECO stage was still changing,
signed off at both levels in both configurations and passing
``signoff run --release`` in each. trc_slice-15 and trc_top-19 are the
release build: the same make on a fresh clone of commit 262d8f4, with
nothing landing while it ran, which gave the same layout and figures.
trc_slice-16 and trc_top-20 are release 1.0 built again in release 1.1's
run (commit da1c28d), the same as trc_slice-15 and trc_top-19 stage by
stage, and signed off with the current testbench. eco_slew-01 is one round
of the ECO with the slew repair on extraction, run on a copy of
trc_top-19's routed database and not signed off. Its figures are the flow's.

Release 1.1 ECO
---------------

Runs of the ``EXPORT_PEAK`` ECO on the top, each with a record beside this
file. Timing is at SS from sign-off's extraction, and the area column gives
the ECO's own figures.

======================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================
Run                     State                                           Stage reached    WNS (ps)  TNS     Hold WNS  Overflow  DRC    Area
======================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================
trc_top_export_peak-01  on the release build of 1.0, recorded           SIGNOFF PASS     +26.4     0       +10.0     0         0      2,059.6 um2; 238 cells added, 133 removed
trc_top_export_peak-02  release 1.1 run, da1c28d, recorded, released     SIGNOFF PASS     +26.4     0       +10.0     0         0      2,059.6 um2; 238 cells added, 133 removed
======================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================

The trials before trc_top_export_peak-01 routed the patch four times (run
record trc_top_export_peak-01, section Routing the patch), and its first
sign-off failed only on slew, which the hold rounds' splits then closed.

RTL freeze
----------

Runs of release 2.1's metal-only change on the top, each with a record beside
this file. Timing is at SS from sign-off's extraction; hold is at FF.

=========================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================
Run                        State                                           Stage reached    WNS (ps)  TNS     Hold WNS  Overflow  DRC    Change
=========================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================
trc_top_log_wrap_clear-01  on release 2.0's build, e0a6913, recorded       SIGNOFF PASS     +41.7     0       +9.0      0         0      0 cells changed; 17 nets on M1 to M4
=========================  ==============================================  ===============  ========  ======  ========  ========  =====  ==========================================

RTL freeze is declared at commit a2866d4, the last commit that changed
``rtl/``, on the results of trc_slice-10 and trc_top-08. The slice outline is
76.464 x 123.120 um (9,414.2 um2), 55.9% utilized at the floorplan. An RTL
change after freeze needs a reason from a report, a review or a failing test,
and is recorded here.


Testbench
---------

Runs of the function checks alone (``--only lock,design,bench,coverage,mutants``)
that changed the mutant scores, each with a record beside this file.

============  =============================================  =========  =============  =================
Run           State                                          Level      Mutants, all   Mutants, control
============  =============================================  =========  =============  =================
mutants-01    b8e98f0, export order and sketch word sweeps   trc_top    29 of 30       19 of 20
mutants-01    b8e98f0, export order and sketch word sweeps   trc_slice  28 of 30       18 of 20
============  =============================================  =========  =============  =================


Spare cells
-----------

Runs of the spare stage and the revision tie placement, each with a record
beside this file.

============  ============================================  =========  =========  ======  ========  ================
Run           State                                         Level      Stage      Groups  Pitch     Chains
============  ============================================  =========  =========  ======  ========  ================
spares-01     release 2.0 RTL, spares after global place    trc_slice  placement  24      17.58 um  678 (6), 677 (2)
spares-01     release 2.0 RTL, spares after global place    trc_top    placement  12      33.76 um  326 (1), 325 (7)
============  ============================================  =========  =========  ======  ========  ================
