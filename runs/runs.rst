Runs
====

Each row is one run of the flow on the full engine at 909 ps. Setup is at
SS. Runs 1 to 9 time ideal clocks and later runs the built trees, so the
clock and the parasitics behind each row are those that the notes below the
table name for it, and so is the corner of its hold figure. Area is the
standard-cell area with taps and without macros.

=====  ============================  ================  =========  ===============  =======  ========  =====  =========
Run    Record                        Stage reached     WNS (ps)   TNS (ps)         Hold     Overflow  DRC    Area
=====  ============================  ================  =========  ===============  =======  ========  =====  =========
1      place_01_first                placement         +7.3       0                -7.6     not kept  none   5,446
2      place_02_regions              legalization      failed     failed           failed   none      none   none
3      place_03_scan_enable          placement         -1,369.8   -4,925,417       -6.9     not kept  none   5,542
4      place_04_band, no guidance    placement         +11.2      0                -7.1     0         none   5,475
5      place_04_band, macro logic    placement         +15.1      0                -6.9     0         none   5,501
6      place_04_band, with tuples    placement         -6.1       -6.1             -7.6     0         none   5,508
7      pdn_01_drop                   drop analysis     -6.1       -6.1             -7.6     0         none   5,508
8      place_05_baseline             placement         -6.1       -6.1             -7.6     0         none   5,508
9      place_06_outline              placement         -14.8      -14.8            -9.3     0         none   5,498
10     clock_01_tree                 clock tree        -16.7      -19.3            +7.6     2,839     none   6,649
11     global_route_01               global route      -559.0     -24,577.7        -216.2   0         none   not kept
12     route_01_channels             global route      -13.1      -69.5            +3.1     0         none   6,466
13     route_02_trial                detailed route    -60.1      -753.6           -6.6     0         0      6,466
14     route_02_trial, after ECO     sign-off          +6.2       0                -14.4    0         0      6,475
15     route_03_base                 sign-off          +6.0       0                +1.4     0         0      6,614
16     route_04_leaves               detailed route    -20.5      -102.8           -3.1     0         0      6,584
17     route_04_leaves, first ECO    sign-off timing   -0.1       -0.1             -18.6    0         0      6,598
18     route_04_leaves, second ECO   sign-off          +7.1       0                -7.4     0         0      6,614
19     r2_01_first                   placement         +2.0       0                +12.3    not kept  none   5,565
20     r2_01_first                   sign-off          +2.2       0                +1.4     0         0      6,657
21     hold_01_census                reports only      none       none             none     none      none   none
22     scan_01_restitch_trial, A     clock tree        -52.8      -638.7           +4.7     not run   none   6,110
23     scan_01_restitch_trial, B     clock tree        -19.0      -65.4            +4.7     not run   none   6,111
24     scan_01_restitch_trial, C     clock tree        -19.0      -65.4            +4.7     not run   none   6,116
25     clock_02_macro_taps           clock tree        -19.0      -65.4            +4.4     not run   none   6,460
26     release_01_taps               sign-off          +11.4      0                -2.6     0         0      6,554
27     release_01_taps, r2           sign-off          -1.3       -2.0             +0.8     0         0      6,621
28     eco_01_signoff_timing         sign-off timing   +10.1      0                +3.1     0         none   6,555
29     eco_01_signoff_timing, r2     sign-off timing   +6.4       0                +3.0     0         none   6,622
30     eco_01_signoff_timing, whole  sign-off          +10.1      0                +3.1     0         0      6,555
31     eco_01_signoff_timing, r2     sign-off          +6.4       0                +3.0     0         0      6,622
32     scene_01_modes_trial          reports only      none       none             none     none      none   none
33     release_02_signed_off         sign-off          +10.1      0                +3.1     0         0      6,555
34     release_02_signed_off, r2     sign-off          +6.4       0                +3.0     0         0      6,622
35     release_02_signed_off, rel.   release           +10.1      0                +3.1     0         0      6,555
36     release_02_signed_off, r2     release           +6.4       0                +3.0     0         0      6,622
37     clock_03_planned_trunk_trial  clock tree        -18.0      -69.4            +3.6     not run   none   6,487
38     release_03_recovery, base     global route      -10.1      -21.5            +4.8     0         none   6,148
39     release_03_recovery, r2       global route      +4.8       0                +1.8     0         none   6,141
40     release_03_recovery, whole    sign-off, failed  +6.4       0                +4.1     0         0      6,150
41     release_03_recovery, r2       third ECO round   +5.3       0                +4.0     0         none   not kept
42     release_04_record_runs, base  sign-off          +10.4      0                +3.4     0         0      6,023
43     release_04_record_runs, r2    sign-off, failed  -2.0       lost             +4.5     lost      lost   6,033
44     port_01_reference, r2         detailed route    -10.0      -10.0            -2.0     0         none   not kept
45     release_04_record_runs, base  sign-off          +5.5       0                +4.2     0         0      6,053
46     release_04_record_runs, r2    sign-off, failed  +6.0       0                +3.4     0         0      6,037
47     release_04_record_runs, r2    sign-off          +6.0       0                +3.4     0         0      6,037
48     release_04_record_runs, base  release           +5.5       0                +4.2     0         0      6,053
49     release_04_record_runs, r2    release           +6.0       0                +3.4     0         0      6,037
50     release_05_spares_outline,    sign-off, failed  +7.1       0                +4.0     0         0      6,114
       base
51     release_05_spares_outline,    sign-off, failed  +9.3       0                +4.0     0         0      6,100
       r2
52     release_05_spares_outline,    sign-off          +5.2       0                +4.4     0         0      6,097
       base
53     release_05_spares_outline,    sign-off          +9.0       0                +4.1     0         0      6,098
       r2
54     release_05_spares_outline,    release           +5.2       0                +4.4     0         0      6,097
       base
55     release_05_spares_outline,    release           +9.0       0                +4.1     0         0      6,098
       r2
56     release_06_reset_repair,      sign-off          +7.3       0                +3.3     0         0      6,107
       base
57     release_06_reset_repair, r2   sign-off          +6.6       0                +3.2     0         0      6,080
58     release_06_reset_repair,      release           +7.3       0                +3.3     0         0      6,107
       base
59     release_06_reset_repair, r2   release           +6.6       0                +3.2     0         0      6,080
=====  ============================  ================  =========  ===============  =======  ========  =====  =========

Runs 1 to 9 use ideal clocks. Later runs use the built trees, with placement
parasitics in run 10 and global-route parasitics in runs 11 and 12, at SS and
FF together. Run 10's overflow is that of global routing at the platform's
0.25 adjustment, and later runs route at 0.10. Runs 13 to 15 are sign-off's
figures on extracted parasitics in the functional mode, with hold as the
worst of the three corners, and DRC is the router's count in runs 13 and 16
and the kit's deck in runs 14, 15, 18 and 20. DRC was not run before run 13.
Run 16 is the flow's own timing on extracted parasitics, with the scan
enable's paths at the clk period, and run 17 is sign-off's slack check
alone. Runs 19 and 20 are the second revision (r2) on 6 threads; the other
runs are the base outline on 8. Run 21 sorts the hold and delay cells and
measures the clock trees of run 18's layout, and times or routes nothing of
its own.

Runs 22 to 24 rebuild the clock stage from the placed base database on 4
threads, with the scan chains restitched along the trees, after setup repair
in run 22 and ahead of it in runs 23 and 24. Like run 10 they time SS and FF
together on placement parasitics, and none was routed.

Run 25 is the clock stage of the macro taps on 8 threads, timed as run 10
is. Runs 26 and 27 are the whole sign-off of both revisions with the macro
taps, base on 8 threads and r2 on 6, from one commit of the flow; hold is
the worst of the three corners there, as in runs 13 to 15.

Runs 28 and 29 are the third ECO round on both revisions (base on 8
threads, r2 on 6) with sign-off's slack check alone on the result, and runs
30 and 31 the whole sign-off of those layouts, which passed while the
project's scan shift check of both failed in one shared folder (fixed
before runs 33 and 34). Run 32 times run 30's layout with the two modes as
separate scenes and changes nothing. Runs 33 and 34 are the whole sign-off
with the project's checks and the record, and runs 35 and 36 the release
runs of the same layouts, each from one commit of the flow. From run 28 on,
the flow's own figures are timed with the SPEF read for each corner and
``scan_en`` held at 0, and they matched sign-off's to 0.1 ps. Run 37 is a
clock stage trial on 4 threads, timed as run 25 is.

Runs 38 and 39 are the clock and global routing stages with the scan chains
restitched, on release 1.0's placed databases (base on 8 threads, r2 on 6),
timed as run 12 is (setup with the ``scan_en`` paths at the clk period).
Run 40 is the whole base run from a clean clone at ``437a945``, with the
flow's final figures (SS setup and FF hold, SPEF read for each corner); its
sign-off failed on equivalence and gate simulation, from a fault in the
restitching that ``5cfa785`` fixes. Run 41 is r2 in the same run, stopped
at the second ECO round's figures when the fault was found.

Runs 42 and 43 are the whole sign-off of both revisions from a clean clone
at ``46af02d``, with the project's checks and the record, base on 8
threads and r2 on 6 side by side; hold is the worst of the three corners.
Base passed; r2 failed on setup. Only sign-off's record lines of run 43
are known, since the machine was replaced before its reports were read, so
its TNS, overflow and DRC are given as lost.

Run 44 is r2 built on 6 threads from a clean clone at ``0a554f3`` to its
detailed route, with the flow's own figures on the extracted route (setup
with the ``scan_en`` paths at the clk period, hold at FF); the probe of
*Port budgets counted on the layout's parasitics* ran on it, and the run
was stopped in its first ECO round. Runs 45 to 49 are release 1.1: the
whole sign-off with the project's checks and the record (base 45, r2 46
and 47, the same r2 layout; 46 failed only on a stale pending row) and the
release runs (48, 49), with the flow at ``c7c9ce0``, base on 8 threads and
r2 on 6 side by side; hold is the worst of the three corners and overflow
that of the global route stage.

Runs 50 and 51 are release 1.2's first build, base on 8 threads and r2 on
6 side by side from clean clones at ``51779c0``, with the whole sign-off
and the project's checks; both failed on slew (run record *Release 1.2:
spare cells and the re-sized outline*), and their record lines were not
committed. Hold is the worst of the three corners, overflow that of the
global route stage.

Runs 52 to 55 are release 1.2: the whole sign-off with the project's
checks and the record (base 52, r2 53) from clean clones with empty
folders, the flow at ``61f1133``, base on 8 threads and r2 on 6 side by
side, and the release runs (54, 55) at ``da2457b`` on the same builds.

Runs 56 and 57 are release 1.3: the RTL repair of ``5f448e9``
synthesized and laid out again for both revisions, with the whole
sign-off, the project's checks and the record (base 56, r2 57) from clean
clones with empty folders, base on 8 threads and r2 on 6 side by side,
and the release runs (58, 59) at ``0347bfb`` on the same builds. Hold is
the worst of the three corners, overflow that of the global route
stage.
