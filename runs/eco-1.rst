eco-1: an ECO round reroutes only the nets it changes
=====================================================

Up to route-16 and top-route-7, every ECO round destroyed and routed again
the wires of every net with a path point that has an extension of its own.
That was about 1,900 nets at the partition and 1,700 at the top, and it was
done because route-2's first incremental round had stopped on DRT-1010. We
followed those wires on route-16's database (``build/bin_final18/7_3_eco.odb``,
copied to ``build/h13_eco/in.odb``). Each round was run directly with
``openroad -threads 4`` on a copy of ``flow/scripts/eco.tcl`` in
``build/h13_eco``, with ``ECO_REROUTE_ONLY=1`` unless stated otherwise. Other
jobs were running on the machine at the same time (load 12 to 17 on 15
cores).

Extension points
----------------

The database has 1,999 such points on 1,892 of its 43,007 nets. Every one
has an extension of 0, so the segment ends at the point instead of half a
wire width beyond it (``( 1005040 476070 0 )`` on ``net105``, Metal2). In
1,135 segments the first point has the extension, in 862 the last point
has it, and one segment has it at both ends. The top of record
(``build/top12/7_3_eco.odb``) has 1,695 points of the same two kinds.

The router reads these points back as straight segments. We ran a detailed
route of the unchanged database with every wire kept, and another after an
extraction in the same session. Both read all 43,007 nets without DRT-1010.
A round that routes none of these nets again also ends with 0 violations
and the same timing. We could not reproduce route-2's DRT-1010. At that
time the round still extracted in its own routing session, and extraction
rewrites every wire: it dropped the router's patches from all 29,776 nets
that had them. The change that moved extraction into a session of its own
also added the rerouting of these nets. The rerouting is now removed.

Clock-tree rules
----------------

With the extension nets left alone, the router still changed the wires of
75 nets in a round that destroyed none. On this database, whose finished
layout passed sign-off's drc (route-16), its first pass reads back 267
violations:

::

    [INFO DRT-0199]   Number of violations = 267.
    Viol/Layer      Metal1 Metal2
    Metal Spacing      246     21

Of these, 245 lie between VDD or VSS and a clock net at a cell pin, and
most of the rest lie between a clock net and a neighbouring net on Metal2.
72 of the 75 nets carry one of the clock tree's 181 non-default rules
(``CTS_NDR_0`` to ``CTS_NDR_180``, each with 0.36 um Metal1 spacing against
the layer's 0.18 um), and the other three are such neighbours. The 72 are
the upper levels of both trees (``clknet_0_*``, ``clknet_1_*``,
``clknet_2_*``, ``clock_split_net_*``, ``core_clk``, ``det_clk``). The
router clears the violations in its fourth pass by routing those nets
again. A detailed route of that round's own output found 251 of them
again, so each round moved part of the clock tree whatever it had changed.

Before detailed routing, a round now takes the rule off every net that it
does not change, and it puts the rule back before the database is written
(438 nets have one before and after). A reroute-only round then destroys no
wire, and the router changes none.

Port buffers
------------

Placement now buffers every port at both levels, so the round no longer
makes port buffers. A port that meets logic without a buffer of its own
stops the round when the database has been read, before extraction. The
rules are those of ``buffer_unbuffered_ports``, and the clock ports are
exempt (``eco_port_buffer_skip``). We tested this on a copy of ``in.odb``
with the buffer at ``mi_data[3]`` taken out (``eco_port_1_34``, its three
loads moved to the port's net). Run directly and through
``eco_rounds.sh``, the stage stopped with exit status 1, before the first
extraction:

::

    Error: eco.tcl, 95 eco: ports that meet logic without a buffer of their own, which placement adds and the ECO stage does not: mi_data[3]

On ``in.odb`` itself the check finds no such port.

Results
-------

Below are the reroute-only rounds on ``in.odb``. The columns are three
scripts: the previous ``eco.tcl``, the same without the extension nets,
and the new script, which also holds the tree rules. The timing is the
round's extracted timing in the func mode, before and after the round.
Wires were compared segment by segment and via by via with the input
database. Detailed routing does not include pin access, which took 4.1
minutes in each round.

.. list-table::
   :header-rows: 1

   * - Reroute-only round
     - previous script
     - extension nets kept
     - and tree rules held
   * - nets destroyed and routed again
     - 1,892
     - 0
     - 0
   * - nets whose wires changed
     - 150
     - 75
     - 0
   * - violations after each pass
     - 1,546, 390, 327, 2, 1, 1, 0
     - 267, 267, 267, 0
     - 0
   * - DRT-1010 lines
     - 0
     - 0
     - 0
   * - detailed routing
     - 12.6 min
     - 10.5 min
     - 2.3 min
   * - round, wall clock
     - 20.9 min
     - 18.8 min
     - 10.5 min
   * - setup at slow, before / after
     - +0.044 / +0.044 ns
     - +0.044 / +0.044 ns
     - +0.044 / +0.044 ns
   * - hold at fast / slow, after
     - +0.051 / +0.220 ns
     - +0.051 / +0.220 ns
     - +0.051 / +0.220 ns

Shift-mode setup stayed at 25.79 ns within 3 ps, and every round ended
with 0 router violations and 0 antenna nets.

A round without ``ECO_REROUTE_ONLY`` on ``in.odb`` finds nothing to repair
(``nothing left to repair`` in ``reports/eco.txt``) and writes the input
database unchanged.

We also needed a round that makes real changes. For this, a copy of the
script sized up four drivers of extension nets (``eco_upsize_instances``:
``_56395_``, ``_56399_``, ``wire23322``, ``wire23324``), and setup repair
swapped pins on four more cells. In both runs below, 8 cells changed and
their 23 nets were routed again, with no DRT-1010 line.

.. list-table::
   :header-rows: 1

   * - Round with four cells sized up
     - extension nets kept
     - and tree rules held
   * - nets routed again, as reported
     - 6
     - 23
   * - nets whose wires changed
     - 115
     - 26
   * - violations after each pass
     - 522, 280, 282, 2, 0
     - 243, 10, 10, 0
   * - round, wall clock
     - 21.6 min
     - 13.4 min
   * - setup at slow, before / after
     - +0.044 / +0.070 ns
     - +0.044 / +0.043 ns
   * - hold at fast / slow, after
     - +0.051 / +0.220 ns
     - +0.051 / +0.220 ns

Both runs changed the same cells, so the 27 ps between their results
come from routing, most likely from the 70 or so clock nets that the first
run routed again. With the rules held, only three neighbours of the
changed cells moved besides the 23 nets.

The first run reported only 6 nets, because by the time it destroyed wires,
17 of the 23 nets had no wire left. We did not trace which repair step
removed them. The count now includes such nets. No net with two or more
pins was left without a wire in any output database.

Not checked
-----------

- The cause of route-2's DRT-1010 remains unknown, because it did not
  appear on this database.
- No round was run at the top. Its extension points were only counted.
- Sign-off was not run on any of these databases. LVS would show a wire
  left on a pin that it no longer reaches. We only checked that every net
  has a wire.
- A net that the round changes keeps its tree rule while it is routed, so
  a changed clock net can still bring back the spacing violations at its
  own pins.
- ``buffer_unbuffered_ports`` and the ECO stage's port check state the
  same rules in two places.
- The times come from a shared machine and are approximate.
