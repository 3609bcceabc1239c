DRC markers in the stock rules
==============================

Sign-off runs the kit's DRC deck on 47 of the die's 231 windows (21 x 11
windows of 9.93 x 9.48 um, drawn by its default seed) and judges a marker by
its rule's class. All markers of releases 1.0, 1.1 and 1.2 lie in rules that
stock blocks break too, so none is judged and each release passed ``drc``
with 0 violations. Between 1.0 and 1.1 the count rose from 57,551 markers in
12 rules to 88,545 in 16, and we read them here. Release 1.2 left 90,753 in
15 rules, all stock ones again: no rule is new, GATE.S.1 has no marker, and
the 1.2 counts were not read one by one beyond the table.

Both releases drew exactly the same 47 windows, and every marker lies in
one of them, so the counts below compare like with like. The 1.0 counts come
from sign-off's ``drc`` check run alone on the 1.0 layout (its DEF and a GDS
streamed from it as the flow does, 872 s, the same 57,551 markers in 12
rules). The 1.1 and 1.2 counts come from their release runs. Each count is
the number of lines of the rule in sign-off's ``drc/violations.txt``.

================ ====== ====== ====== ==============================================
rule             1.0    1.1    1.2    what it asks
================ ====== ====== ====== ==============================================
V7.M8.AUX.2      27,473 46,509 46,773 metal as wide as the V7 cut under it
V4.M5.AUX.2      5,634  11,105 11,075 metal as wide as the V4 cut under it
V5.M6.AUX.2      9,179  9,674  10,997 metal as wide as the V5 cut under it
V6.M7.AUX.2      5,330  8,614  8,798  metal as wide as the V6 cut under it
V2.M3.AUX.2      2,648  5,357  5,324  metal as wide as the V2 cut under it
M1.S.2           2,223  2,221  2,270  M1 spacing
LIG.S.4-5        2,161  2,162  2,188  LIG spacing
M4.S.5           2,061  2,026  2,104  M4 spacing
M5.S.5           640    600    881    M5 spacing
V0.S.1           152    157    185    V0 spacing
M4.S.3           30     48     25     M4 line-end to line-end on adjacent tracks
M4.S.4           20     32     21     the same within one shape
V1.S.4           0      14     26     V1 corner spacing, with and without end-cap
GATE.S.1         0      11     0      gates on the exact 54 nm pitch
LIG.LISD.S.7     0      8      76     LIG to LISD corner spacing
LIG.SDT.S.8      0      7      10     LIG to SDT spacing
total            57,551 88,545 90,753
================ ====== ====== ====== ==============================================

The four rules new in 1.1 (V1.S.4, GATE.S.1, LIG.LISD.S.7 and LIG.SDT.S.8)
are front-end and V1 rules inside the kit's cells, and the grid draws none of
their layers. Their 1.1 markers stand in two windows. V1.S.4, LIG.LISD.S.7
and LIG.SDT.S.8 sit on seven DFFASRHQNx1 cells at about (109 to 116, 65 to
66) um, the reset synchronizers and the wrapper registers, two V1.S.4 markers
to a cell. GATE.S.1 sits where an SDFHx1 meets a filler in the last row under
the macros (y 84.24 um). The 1.0 layout has the same cells, but placement was
redone after the grid change and moved that cluster about 2 um north, just
out of its window. Run over the whole die, these four rules give nearly the
same counts on both layouts (V1.S.4 234 and 234, LIG.SDT.S.8 110 and 110,
LIG.LISD.S.7 96 and 92, GATE.S.1 44 and 77 in four and seven places, all in
that row under the macros). That whole-die run used the four rules' lines
from sign-off's deck in 25 um tiles of our own, so its counts are not
sign-off's. The four rules are therefore new only because placement moved
their cells into the drawn windows, not because of the grid.

The rules that grew by more than 20% are the via rules V2.M3.AUX.2,
V4.M5.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, and M4.S.3 and M4.S.4. Every one of
their markers sits on a supply via or on the metal of a supply via stack, and
they lie in the tracks of the straps whose pitch 1.1 halved far more often
than chance (V7.M8 in the M7 tracks 94%, against the 26% of the die those
tracks cover, and the V2, V4 and M4 markers in the M5 tracks 98 to 100%,
against 22%). An AUX.2 rule asks for the metal over a cut to be exactly as
wide as the cut, so every cut under a strap breaks it: a 26 x 7 V7 array
gives 182 markers. The doubled M5 straps doubled the M2 to M5 stacks (V2
arrays in the windows from 2,648 to 5,357), and the doubled M7 straps doubled
the M6 and M8 crossings (V7 arrays from 170 to 295). The M4 line-end markers
stand on those stacks' M4 pads. V5.M6.AUX.2 rose only 5% because most of its
markers are on signal vias, while its supply part grew from 722 to 1,271.

So the doubled M5 and M7 straps do cause the rise in these rules, and the
grid cannot be drawn without it. No strap width or offset removes an AUX.2
marker. A coarser cut pitch or smaller arrays in the M6 to M8 connections
would cut the count in proportion, never to zero, and would add via
resistance at a worst-alignment margin of 0.11% on VSS. Fewer or single-cut
M2 to M5 stacks would undo the rail feed that 1.1 added to pass the worst
alignment. We therefore made no grid change for these markers.

Not read: why one SDFHx1 and filler edge breaks GATE.S.1 where thousands of
others do not. The drop cost of a coarser via pitch was not computed.
