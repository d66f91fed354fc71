Runs
====

Each run that decided something, in order. Slack is at SS for setup and at FF
for hold, in ps; area is the standard-cell area in um2 (the SRAMs add 9,831
um2). DRC counts the sign-off deck's markers outside the rules that stock
blocks break too, on the 66 windows it checks. A record of each run is named in
the last column.

==========  =======  ==============  ======  =====  ======  ========  =====  =====  ===========================================
Run         Commit   Stage reached   WNS     TNS    Hold    Overflow  DRC    Area   Record
==========  =======  ==============  ======  =====  ======  ========  =====  =====  ===========================================
syn-1       7ad3ac4  synthesis       met     0      n/a     n/a       n/a    5,764  *First placement at the slow corner*
place-1     7ad3ac4  placement       +31.5   0      -7.9    n/a       n/a    6,846  *First placement at the slow corner*
route-1     7ad3ac4  GDS             +32.5   0      +5.8    0         97     n/a    *First routed layouts and their DRC markers*
route-2     e032f2a  GDS             +46.3   0      +5.0    0         1      7,216  *First routed layouts and their DRC markers*
signoff-1   a7f35cd  sign-off        +29.9   0      +3.3    0         0      7,238  *First complete sign-off run*
grid-1      6f8ff92  GDS             +21.4   0      +1.8    0         n/a    n/a    *Power grid with an M8 layer*
grid-2      6f8ff92  GDS             +17.2   0      +4.8    0         0      n/a    *Power grid with an M8 layer*
signoff-2   e66f73d  sign-off        +28.1   0      +2.8    0         0      7,231  *Sign-off run on a clean checkout*
signoff-3   77aa2ee  sign-off        +28.1   0      +2.8    0         0      7,231  *Sign-off run on a clean checkout*
grid-3      d589d72  GDS             +22.0   0      +3.8    0         0      n/a    *M8 spacing of the power grid*
hold-1      trial    GDS             +25.1   0      +10.2   0         n/a    n/a    *Hold cells after the first sign-off*
hold-2      trial    GDS             +37.3   0      +4.6    0         n/a    n/a    *Hold cells after the first sign-off*
hold-3      f11e8b2  sign-off slack  +43.0   0      +6.2    0         n/a    n/a    *Hold cells after the first sign-off*
hold-4      8d7ef8d  sign-off slack  +32.1   0      -3.6    0         n/a    n/a    *Hold cells after the first sign-off*
hold-5      trial    sign-off slack  +33.9   0      +4.2    0         n/a    n/a    *Hold cells after the first sign-off*
hold-6      3000864  sign-off slack  +32.6   0      +5.0    0         n/a    n/a    *Hold cells after the first sign-off*
signoff-4   9ba7638  sign-off        +32.6   0      +5.0    0         0      6,944  *Hold cells after the first sign-off*
signoff-5   eb47815  sign-off        +32.6   0      +5.0    0         0      6,944  *Release 1.0*
release-1   38e538e  sign-off        +32.6   0      +5.0    0         0      6,944  *Release 1.0*
signoff-6   ac338eb  sign-off        +32.6   0      +5.0    0         0      6,944  *Sign-off after the mutant proofs*
signoff-7   9d3929e  sign-off        +32.6   0      +5.0    0         0      6,944  *Sign-off of the final commit*
eco-1       trial    GDS             +23.5   0      +5.4    0         n/a    n/a    *Release 1.1*
eco-2       trial    GDS             +23.5   0      +5.4    0         n/a    n/a    *Release 1.1*
eco-try     trial    sign-off        +32.6   0      +5.0    0         0      6,949  *Release 1.1*
signoff-8   682e894  sign-off        +32.6   0      +5.0    0         0      6,949  *Release 1.1*
signoff-9   55431c7  sign-off        +32.6   0      +5.0    0         0      6,949  *Release 1.1*
signoff-10  c2d2439  sign-off        +32.6   0      +5.0    0         0      6,949  *Release 1.1*
release-2   c2d2439  sign-off        +32.6   0      +5.0    0         0      6,949  *Release 1.1*
grade-1     trial    GDS             +24.1   0      +6.4    0         n/a    n/a    *Release 1.2*
grade-2     trial    GDS             +9.7    0      +3.4    0         n/a    n/a    *Release 1.2*
grade-3     trial    GDS             +25.5   0      +3.7    0         n/a    n/a    *Release 1.2*
grade-try   trial    sign-off        +32.9   0      +5.2    0         0      7,163  *Release 1.2*
grade-4     trial    sign-off slack  +27.7   0      +3.9    0         n/a    n/a    *Release 1.2*
signoff-11  773cac0  stopped         n/a     n/a    n/a     n/a       n/a    n/a    *Release 1.2*
signoff-12  b6acdad  stopped         n/a     n/a    n/a     n/a       n/a    n/a    *Release 1.2*
signoff-13  68aa483  sign-off        +27.7   0      +3.9    0         0      7,047  *Release 1.2*
release-3   0f51a95  sign-off        +27.7   0      +3.9    0         0      7,047  *Release 1.2*
signoff-14  0a2a28a  sign-off        +27.7   0      +3.9    0         0      7,047  *Release 1.2*
plan-1      367909a  sign-off slack  +32.6   0      +5.0    n/a       n/a    6,949  *Release 1.3*
compact-1   trial    sign-off        +30.9   0      +6.8    0         0      6,979  *Release 1.3*
compact-4   40fef7f  sign-off        +42.3   0      +5.3    0         0      7,018  *Release 1.3*
compact-18  trial    sign-off        +41.5   0      +5.4    0         0      6,964  *Release 1.3*
compact-22  633fa53  sign-off slack  +42.1   0      +5.0    0         n/a    n/a    *Release 1.3*
signoff-15  bf943ff  sign-off        +42.3   0      +5.3    0         0      7,018  *Release 1.3*
signoff-16  633fa53  sign-off        +42.1   0      +5.0    0         0      6,941  *Release 1.3*
release-4   1e8a829  sign-off        +42.1   0      +5.0    0         0      6,941  *Release 1.3*
signoff-17  1ba948b  sign-off        +42.1   0      +5.0    0         0      6,941  *Release 1.3*
spare-1     trial    placement       n/a     n/a    n/a     n/a       n/a    n/a    *Release 1.4 and 1.4.1*
spare-2     trial    sign-off        +40.8   0      +0.4    0         0      7,056  *Release 1.4 and 1.4.1*
spare-3     trial    placement       n/a     n/a    n/a     n/a       n/a    n/a    *Release 1.4 and 1.4.1*
spare-4     trial    sign-off        +31.9   0      +3.9    0         0      7,085  *Release 1.4 and 1.4.1*
metal-1     trial    sign-off        +32.0   0      +4.0    0         0      7,085  *Release 1.4 and 1.4.1*
signoff-18  847c972  sign-off        +31.9   0      +3.9    0         0      7,085  *Release 1.4 and 1.4.1*
release-5   e8da294  sign-off        +31.9   0      +3.9    0         0      7,085  *Release 1.4 and 1.4.1*
release-6   e8da294  sign-off        +32.0   0      +4.0    0         0      7,085  *Release 1.4 and 1.4.1*
lp-1        a36fac9  sign-off slack  +42.5   0      +2.8    0         n/a    n/a    *Release 1.5*
lp-2        47a10a4  sign-off slack  +44.5   0      +3.7    0         n/a    n/a    *Release 1.5*
lp-3        2020780  sign-off slack  +44.7   0      -4.1    0         n/a    n/a    *Release 1.5*
lp-try      4eb72ce  sign-off        +44.5   0      +3.7    0         0      7,042  *Release 1.5*
signoff-19  649f82a  sign-off        +44.5   0      +3.7    0         0      7,042  *Release 1.5*
release-7   6d255ca  sign-off        +44.5   0      +3.7    0         0      7,042  *Release 1.5*
derate-1    6c0ae6d  sign-off        +33.4   0      +4.9    0         0      6,960  *Release 1.6*
r16-1       29d7969  sign-off slack  +40.8   0      +4.2    0         n/a    n/a    *Release 1.6*
g1200-eco   2e99266  sign-off slack  +25.8   0      +3.7    0         n/a    n/a    *Release 1.6*
signoff-20  d6b8cbf  sign-off        +37.6   0      +4.3    0         0      6,930  *Release 1.6*
spare-32    cefeb29  sign-off slack  +42.0   0      +4.3    0         n/a    n/a    *Release 1.6*
signoff-21  f10f67a  sign-off        +40.8   0      +4.2    0         0      7,104  *Release 1.6*
release-8   07bdd52  sign-off        +40.8   0      +4.2    0         0      7,104  *Release 1.6*
signoff-22  5ad2b0f  sign-off        +40.8   0      +4.2    0         0      7,104  *Release 1.6*
r17-1       6e545ed  sign-off slack  +25.6   0      +6.1    0         n/a    n/a    *Releases 1.7 and 1.8*
r17-1       6e545ed  sign-off slack  +30.1   0      +5.5    0         n/a    n/a    *Releases 1.7 and 1.8*
signoff-23  6e545ed  sign-off        +25.6   0      +6.1    0         0      6,944  *Releases 1.7 and 1.8*
signoff-23  6e545ed  sign-off        +30.1   0      +5.5    0         0      7,026  *Releases 1.7 and 1.8*
release-9   7fad3c6  sign-off        +25.6   0      +6.1    0         0      6,944  *Releases 1.7 and 1.8*
release-10  7fad3c6  sign-off        +30.1   0      +5.5    0         0      7,026  *Releases 1.7 and 1.8*
signoff-24  662cb0e  sign-off        +37.6   0      +4.3    0         0      6,930  *Sign-off with the extra bench*
==========  =======  ==============  ======  =====  ======  ========  =====  =====  ===========================================

The synthesis estimate of syn-1 met the clock with no margin; place-1's hold
figure is before the clock tree and hold repair, with ideal clocks. route-1 had
1.6 um M8 straps over the SRAMs, and route-2 still routed signals on M1. The
grid runs give the flow's own slack after routing; their sign-off IR drop is in
their record (1.57% on VDD and 1.46% on VSS for grid-2, 1.35% and 1.22% for
grid-3).

grid-3 ran the grid change of d589d72 on commit afdc89f, before the hold-cell
changes (see its record). The trial rows were made in a working tree and not
committed, hold-1 and
hold-2 on commit afdc89f and hold-5 on commit 8d7ef8d. hold-1 and hold-2 give
the flow's own slack after routing, the later hold runs the sign-off slack
check. signoff-4 failed
the parasitics check and could not read its final netlist, see its record.

eco-1, eco-2 and eco-try are the release 1.1 ECO on release 1.0's layout, made
in the working tree on commit 081a902 with the ECO's files not yet
committed; eco-1 and eco-2 give the flow's own slack after the ECO, eco-try
the sign-off slack of its own configuration. From signoff-8 on, a row gives
the release 1.1 layout; the release 1.0 layout of the same run gave the
figures of signoff-5 again. The area of the release 1.1 rows is the
standard-cell area of the ECO layout. signoff-9 failed the ECO's record
check on a goal figure that signoff-8 had not recorded (see its record).

The grade rows are the 1.2 GHz grade of release 1.2, made in the working tree
from commit ebe52c7 on, before the files of each change were committed;
grade-1 to grade-3 give the flow's own slack after routing, grade-try the
grade's whole sign-off run on grade-3 (all passed but record, which had no
rows yet) and grade-4 its slack, clocks and electrical checks. signoff-11
and signoff-12 were stopped, the first when grade-4 was taken in, the second
after release 1.0's rebuilt check had failed on the model constraints of the
views. From signoff-13 on, a row gives the grade's layout; releases 1.0 and
1.1 in the same run gave the figures of signoff-5 and signoff-8 again.

The compact rows are release 1.3's layout in the smaller slot. plan-1 is the
slack check of release 1.1's configuration on its rebuilt layout, read for
the compact plan. compact-1 is the first compact layout with a whole sign-off
try (all passed but power and record); compact-4's row is its compact
layout in signoff-15, compact-18's a whole sign-off try after the input-port
fix (all passed but record). compact-22 gives its power and slack checks,
and signoff-16 and release-4 rebuilt that layout. Overflow is what the
global route left beyond the tracks after repair, and the router found free
tracks on every edge over the adjusted capacity. The other trials of release
1.3 are listed in its record. From signoff-16 on, releases 1.0, 1.1 and 1.2
in the same run gave the figures of signoff-5, signoff-8 and signoff-13
again.

The spare rows are release 1.4's layout with spare cells, and metal-1 is
release 1.4.1's fix on spare-4's layout, made in the working tree from
commit dc3474f on, before the files of each change were committed. spare-1
and spare-3 stopped at the spare check after placement. spare-2's row is its
whole sign-off try spare-try1 (all passed but power and record), spare-4's
the try spare-try2 and metal-1's the try metal-try1 (each all passed but
record, which had no rows yet). signoff-18's row gives release 1.4's layout,
and its release 1.4.1 layout gave +32.0 ps and +4.0 ps; release-5 and
release-6 are the release runs of the two configurations on that build. From signoff-18 on,
releases 1.0 to 1.3 in the same run gave the figures of signoff-5, signoff-8,
signoff-13 and signoff-16 again.

The lp rows are release 1.5's layout. lp-1 to lp-3 ran the sign-off
checks slack, electrical, power, ir and clocks; lp-3 failed slack (hold in
shift mode at FF) and its power and ir checks, whose netlist reader refused
an instance and a net of the same name. lp-try is the whole sign-off of
lp-2's layout, rebuilt from c67b1e9 byte for byte (all passed but record,
which had no row yet). signoff-19's row gives release 1.5's layout, and
releases 1.0 to 1.4.1 in the same run passed again and kept their recorded
figures (record is not applicable while recording);
release-7 is the release run of ``vfe_lp`` on that build.

The rows from derate-1 on are the work of release 1.6, which derated the
SRAM checks for every configuration. derate-1 is ``make signoff`` in the
working tree on the derated checks (release 1.0's row; it was stopped
during ``vfe_spare``'s sign-off), r16-1 release 1.6's first layout,
g1200-eco the grade's ECO stage again with its delay cells at their pins,
and spare-32 release 1.4's layout with leaves of up to 32 sinks; these three
ran the sign-off checks slack, electrical and (spare-32) power and clocks.
signoff-20 was stopped after ``vfe_eco`` failed its frozen check. The
derate-1 and signoff-20 rows give release 1.0's layout in that run, and
signoff-21's row release 1.6's; release-8 is the release run of
``vfe_r16`` on that build. signoff-22, ``make signoff`` on a clean checkout
after the spare check's mend, repeated signoff-21's layouts and figures
byte for byte, with every own check passing.

The rows from r17-1 on are the work of releases 1.7 and 1.8, the first row
of each run giving release 1.7's layout and the second release 1.8's. r17-1
is their first layouts in the working tree, with the sign-off checks slack,
corners, clocks, sdc and electrical of both and power, ir and size of
release 1.7; signoff-23 is ``make signoff`` on a clean checkout, which
repeated r17-1's layouts byte for byte and signed off all ten
configurations; release-9 and release-10 are the release runs of
``vfe_r17`` and ``vfe_r18`` on that build.

signoff-24 is ``make signoff`` on a clean checkout after the extra bench
``vfe_origin_tb`` was added to ``signoff/vfe.toml``; its row gives release
1.0's layout, and all ten configurations kept signoff-23's figures.
