..
   ==========================================================================
   runs.rst : table of implementation runs
   ==========================================================================

=================
Runs
=================

Each row is one run of the flow from committed files. Slacks are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, in
function mode, with ideal clocks before the clock tree. Hold is not timed
before the clock tree. Area is the placed cell and macro area.

=====  ========  ==========  ===============  ========  ======  ======  ========  =====  ============  ==============================
Run    Commit    Level       Stage reached    WNS (ps)  TNS     Hold    Overflow  DRC    Area (um2)    Record
=====  ========  ==========  ===============  ========  ======  ======  ========  =====  ============  ==============================
S1     eb59fc5   partition   synthesis        +23.0     0       --      --        --     3,750         --
S1     eb59fc5   top         synthesis        +29.9     0       --      --        --     1,887         --
G1     268448f   partition   grid trials      --        --      --      0         --     --            ``grid_partition.rst``
P1     268448f   partition   detail place     +24.9     0       --      0 (GR)    --     4,040         ``place_partition.rst``
P2     268448f   top         detail place     +49.4     0       --      0 (GR)    --     33,758 (*)    ``place_top.rst``
C1     56a6352   partition   clock tree       +26       0       +15     --        --     --            ``backend_partition.rst``
R1     56a6352   partition   detail route     --        --      --      0         0      --            ``backend_partition.rst``
F1     56a6352   partition   final            +27.1     0       +13.0   0         0      4,120         ``backend_partition.rst``
C2     56a6352   top         clock tree       --        --      --      --        --     --            ``backend_top.rst``
R2     56a6352   top         detail route     --        --      --      0         0      --            ``backend_top.rst``
F2     56a6352   top         final            +19.7     0       +11.6   0         0      34,226 (*)    ``backend_top.rst``
G2     ec3dbbe   top         grid trials      +29.0     0       +10.8   0         0      --            ``grid_top.rst``
S12    40308f6   partition   sign-off         +34.2     0       +13.5   0         0      4,096         ``signoff_partition.rst``
S13    ec3dbbe   top         sign-off         +29.0     0       +10.8   0         0      --            ``signoff_top.rst``
S14    aad7551   both        make signoff     +29.0     0       +10.8   0         0      --            ``signoff_clean.rst``
S15    871e607   partition   sign-off         +27.1     0       +13.9   0         0      --            ``signoff_revisions.rst``
S16    3bdb90e   part. A1    sign-off         --        --      --      0         0      --            ``signoff_revisions.rst``
S17    577b34e   top         sign-off         +59.0     0       +6.6    0         0      --            ``signoff_revisions.rst``
S18    369e81f   part. A1    sign-off         +16.5     0       +12.5   0         0      --            ``signoff_revisions.rst``
S19    d9b1047   top A1      sign-off         +59.0     0       +6.6    0         0      --            ``signoff_revisions.rst``
S20    f9b4bc9   all four    make signoff     +16.5     0       +6.6    0         0      --            ``signoff_revisions.rst``
S21    9a4224c   all four    release          +16.5     0       +6.6    0         0      --            ``signoff_revisions.rst``
S22    48a4dad   both        power baseline   --        --      --      --        --     --            ``release_1_1.rst``
F3     9270531   partition   final            +37.8     0       +13.2   0         0      4,184         ``release_1_1.rst``
F4     9270531   top         final            +23.7     0       +12.3   0         0      --            ``release_1_1.rst``
S23    9270531   all four    make signoff     +20.4     0       +9.2    0         0      --            ``release_1_1.rst``
S24    927c5a6   all four    make signoff     +20.9     0       +9.2    0         0      --            ``release_1_1.rst``
S25    2127bc2   all four    release          +20.9     0       +9.2    0         0      --            ``release_1_1.rst``
S26    927c5a6   all four    timing 0.769 ns  -43.1     --      +9.2    --        --     --            ``release_1_2.rst``
F5     f4d6cd0   both        final 0.769 ns   -8.4      -8.4    +12.5   0         0      4,190         ``release_1_2.rst``
F6     0c1589e   both        final 0.769 ns   +32.7     0       +11.9   0         0      4,208         ``release_1_2.rst``
S27    0c1589e   partition   make signoff     +36.9     0       +12.1   0         0      --            ``release_1_2.rst``
F7     e6db791   both        final 0.769 ns   +22.1     0       +11.5   0         0      4,223         ``release_1_2.rst``
S28    622bc47   all four    make signoff     +27.6     0       +8.7    0         0      4,223         ``release_1_2.rst``
S29    0447d0e   all four    release          +27.6     0       +8.7    0         0      --            ``release_1_2.rst``
F8     (**)      part. A2    ECO, final       -32.2     -61.2   +11.6   --        0      --            ``release_1_3.rst``
F9     (**)      part. A2    ECO, final       -11.6     -11.6   +11.6   --        0      --            ``release_1_3.rst``
F10    fcbe7a7   part. A2    ECO, final       +26.6     0       +11.6   --        0      4,223         ``release_1_3.rst``
S30    fcbe7a7   A2 levels   sign-off trials  +36.3     0       +11.4   0         0      --            ``release_1_3.rst``
S31    65ef33e   all six     make signoff     +27.6     0       +8.7    0         0      4,223         ``release_1_3.rst``
S32    643802c   all six     release          +27.6     0       +8.7    0         0      --            ``release_1_3.rst``
T1     fc7ef2d   top         final            +25.5     0       +4.7    0         0      --            ``release_1_4.rst``
T2     c98ccd7   top         final            +31.0     0       +11.2   0         0      --            ``release_1_4.rst``
V1     c98ccd7   top         sign-off trial   +33.0     0       +10.0   0         0      --            ``release_1_4.rst``
T3     3dbbeed   top         final            +36.2     0       +10.6   0         0      --            ``release_1_4.rst``
V2     ab105d2   top         sign-off trial   +43.0     0       +9.9    0         0      --            ``release_1_4.rst``
T4     f1c3bcd   top         final            +36.3     0       +10.5   0         0      --            ``release_1_4.rst``
S33    95baafd   all six     make signoff     +36.1     0       +9.9    0         0      43,104 (die)  ``release_1_4.rst``
S34    f730ae7   all six     release          +36.3     0       +9.9    0         0      --            ``release_1_4.rst``
D1     c3615c6   part. 1024  synthesis        -233.8    -8,791  --      --        --     6,246.5       ``release_1_5.rst``
D1     c3615c6   top 1024    synthesis        +29.0     0       --      --        --     1,906.0       ``release_1_5.rst``
D2     7673537   part. 1024  detail place     +29.2     0       --      --        --     6,656.6       ``release_1_5.rst``
D3     7673537   part. 1024  final            +43.5     0       +11.5   0         0      12,762 (die)  ``release_1_5.rst``
D4     7673537   top 1024    final            +17.4     0       +9.5    0         0      64,038 (die)  ``release_1_5.rst``
R1     7673537   all six     rebuild, 1.4     --        --      --      --        --     --            ``release_1_5.rst``
S35    2e8b3eb   both 1024   sign-off         +27.3     0       +7.9    0         0      64,038 (die)  ``release_1_5.rst``
S36    2e8b3eb   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
S37    fd3569a   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
S38    219092d   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
P1     30e642b+  top 1024    sign-off trial   -23.4     -46.4   +8.1    0         --     64,038 (die)  ``release_1_5.rst``
P2     30e642b+  top 1024    sign-off trial   +35.8     0       +12.0   0         --     64,038 (die)  ``release_1_5.rst``
C1     f144194   part. 1024  own check        --        --      --      --        --     --            ``release_1_5.rst``
L1     16c5cd2   all eight   rebuild          --        --      --      --        --     --            ``release_1_5.rst``
S39    425882f   all eight   make signoff     --        --      --      --        --     --            ``release_1_5.rst``
S40    425882f   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
S41    6466493   all eight   make signoff     --        --      --      --        --     --            ``release_1_5.rst``
S42    cdd8bb9   all eight   make signoff     +36.3     0       +9.9    0         0      --            ``release_1_5.rst``
S43    cdd8bb9   all six     release          +36.3     0       +9.9    0         0      --            ``release_1_5.rst``
S44    cdd8bb9   top 1024    sign-off         +35.8     0       +12.0   0         0      64,038 (die)  ``release_1_5.rst``
S45    cdd8bb9   both 1024   own checks       +28.2     0       +12.0   --        --     --            ``release_1_5.rst``
S46    cdd8bb9   part. 1024  release stopped  --        --      --      --        --     --            ``release_1_5.rst``
S47    cdd8bb9   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
P3     eaed1fa+  top 1024    sign-off trial   +19.3     0       +10.6   0         --     64,038 (die)  ``release_1_5.rst``
L2     e381870   top 1024    rebuild          --        --      --      --        --     --            ``release_1_5.rst``
S48    cdd8bb9   all eight   make signoff     --        --      --      --        --     --            ``release_1_5.rst``
S49    e381870   all eight   make signoff     +19.3     0       +9.9    0         0      64,038 (die)  ``release_1_5.rst``
S50    e381870   all six     release          +36.3     0       +9.9    0         0      --            ``release_1_5.rst``
S51    e381870   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
K1     7ac750f-  top 1024    clock trial      +4.8      0       +10.5   0         --     64,038 (die)  ``release_1_5.rst``
K2     7ac750f-  top 1024    sign-off trial   +14.1     0       +13.1   0         --     64,038 (die)  ``release_1_5.rst``
L3     7ac750f   all eight   rebuild          --        --      --      --        --     --            ``release_1_5.rst``
S52    e381870   part. 1024  release          +50.0     0       +11.4   0         0      12,762 (die)  ``release_1_5.rst``
S53    7ac750f   top 1024    sign-off, part.  +14.1     0       +13.1   0         --     64,038 (die)  ``release_1_5.rst``
S53b   7ac750f   top 1024    sign-off         +14.1     0       +13.1   0         0      64,038 (die)  ``release_1_5.rst``
S56    01b34b0   both 1024   own checks       +12.6     0       +4.1    --        --     --            ``release_1_5.rst``
S55    01b34b0   top 1024    release          +14.1     0       +13.1   0         0      64,038 (die)  ``release_1_5.rst``
S57    4eb4f84   CI          make ci          --        --      --      --        --     --            ``release_1_5.rst``
S58    bc3b4e3   top 1024    sign-off, part.  +14.1     0       +13.1   --        --     64,038 (die)  ``release_1_6.rst``
W1     d2dce8a-  top 1024    sign-off trial   +37.2     0       +11.2   --        --     64,038 (die)  ``release_1_6.rst``
W2     d2dce8a-  top 1024    sign-off trial   +35.9     0       +9.5    --        --     64,038 (die)  ``release_1_6.rst``
W3     d2dce8a-  top 1024    sign-off trial   +34.7     0       +12.4   --        --     64,038 (die)  ``release_1_6.rst``
W6     d2dce8a-  top 1024    sign-off trial   +25.8     0       +13.2   --        --     64,038 (die)  ``release_1_6.rst``
S59    bc3b4e3   part. 1024  sign-off         +50.0     0       +11.4   0         0      12,762 (die)  ``release_1_6.rst``
L4     d2dce8a   all eight   rebuild          --        --      --      --        --     --            ``release_1_6.rst``
S60    d2dce8a   CI          make ci          --        --      --      --        --     --            ``release_1_6.rst``
S61    3e06dcb   top 1024    sign-off         +25.8     0       +13.2   0         0      64,038 (die)  ``release_1_6.rst``
S62    3e06dcb   both 1024   own checks       +6.6      0       +12.5   --        --     --            ``release_1_6.rst``
S63    b963dda   top 1024    release          +25.8     0       +13.2   0         0      64,038 (die)  ``release_1_6.rst``
S64    42b1316   CI          make ci          --        --      --      --        --     --            ``release_1_6.rst``
=====  ========  ==========  ===============  ========  ======  ======  ========  =====  ============  ==============================

(\*) The top's design area counts the four partitions as macros.

(\*\*) F8 and F9 ran on working trees before commit fcbe7a7, each an earlier version of the
A2 patch script; their figures are in the flow's extraction.

T1 to T4 give the flow's own final timing with the partitions' views, V1 and V2
sign-off's on the top, S33 the flat timing of the own check, and S34 the worst of
sign-off's six runs.

D1 gives synthesis's own timing without placement, D2 to D4 the flow's
own timing (the top with the partition's views), and S35 the flat timing
of the own check with sign-off's extraction of both levels. P1 and P2
give sign-off's slack check of the derivative's top on working trees of
commit 30e642b with each grid (30e642b+), and C1 and L1 ran on the working
build. P3 gives sign-off's slack check of the strap over the rows on a
working tree of commit eaed1fa, and L2 rebuilt it as commit e381870.
K1 gives the flow's own final timing of the derivative's top with a lower
slew target for the tree builder, on a working tree before commit
7ac750f (7ac750f-), and K2 sign-off's slack check of the repeaters that
7ac750f keeps; S49 gives the worst of sign-off's eight runs, S53b
sign-off's run of the derivative's top on the release layout, and S56 the
flat timing of the own check on it. S58 gives sign-off's slack check of
the release 1.5 top, W1 to W6 the same check of trial trees of the
derivative's top on working trees before commit d2dce8a (d2dce8a-), S61
sign-off's run of the new top and S62 the flat timing of the own check on
it. S39, S41 and S48 were stopped, S42 and S43 give the worst of sign-off's
runs of release 1.4, S44 sign-off's run of the derivative's top and S45
the flat timing of the own check.
