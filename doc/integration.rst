Integration notes of newbridge-harq
===================================

newbridge-harq goes into the SoC as one hard block, the top level ``harq``
(590.544 x 280.260 um), which holds the spine and four placements of the
hardened partition ``harq_lane`` (274.320 x 131.016 um, eight
``fakeram_256x128`` banks each). Its ports and registers are those of the
interface document. It takes ``clk`` at 1.0625 GHz and ``pclk`` at 250 MHz,
ends its power grid on M9 under the SoC's bumps, and routes signals up to M7.

These notes describe release 1.2, whose layout is release 1.1's. Their
figures come from one ``make signoff`` and one ``make signoff-eco`` of release
1.1, each from a clean checkout of commit 16b9a60 (clean run 2 and clean ECO
run 2 of the table of runs). Release 1.2's clean run 3, from commit 0ea52bb,
rebuilt every database of both designs byte for byte and gave the same
sign-off figures. The sign-off command passes at both levels of both designs,
flat timing passes in both modes at SS, TT and FF, and every clock target of
the specification is met. Release 1.1 is commit 183f618 and release 1.0 is
commit 5892f51, and section Known limits says what differs in 1.0.

Hand-off
--------

``make handoff`` writes the hand-off folder. It has two subfolders of the same
layout, ``frozen/`` for the design that was signed off and ``eco/`` for the
design with the late change (section Late change). Each holds:

==================  ==========================================================
Item                Contents
==================  ==========================================================
GDS                 ``harq`` with the lanes merged in, and ``harq_lane`` alone
Level netlists      ``harq`` with the four lanes as instances, and ``harq_lane``
Flat netlist        ``harq`` and its four lanes in one netlist, with SPEF at
                    SS, TT and FF
Lane abstract       LEF of ``harq_lane``: outline, M4 signal pins, the clock
                    pin (two M5 strips, an M4 bar and two V4 cuts), M6
                    supply pins and obstructions
Lane timing         Liberty of ``harq_lane`` at SS, TT and FF, each written in
                    an OpenROAD session of its own corner
Constraints         SDC of each level in ``func`` and ``shift``, with the port
                    budgets' reference register clock pin written out by name
Partition budgets   the lane's port budgets, one set for all four placements
Pin order           the lane's pin shapes in order along each edge, one line
                    a shape, so ``clk`` has two, one for each M5 strip
ECO database        in ``eco/`` only: the ECO lane's routed database and the
                    list of changed instances
``manifest.txt``    every file with its size and checksum, and the commit it
                    was built from
==================  ==========================================================

Because the reference pin is resolved, the SDC reads in any STA session without
the sign-off command's helper. ``make handoff`` built the release 1.2 folder
from commit d7f5d23 on the layouts of clean run 3, with every item passing, 48
files, 1.5 GB in ``frozen/`` and 1.7 GB in ``eco/``, and the manifest of that
build is kept with the run records. Apart from dates and run times, its files
are those of release 1.1's folder.

Clocks and insertion
--------------------

=========  ======  =======  ====================================================
Clock      func    shift    Reaches
=========  ======  =======  ====================================================
``clk``    941 ps  10 ns    spine and the four lanes
``pclk``   4 ns    10 ns    APB bridge only, asynchronous to ``clk`` in both
                            modes
=========  ======  =======  ====================================================

Both clock pins are on M5 at the north edge over the spine and are assumed to
be driven like a BUFx8_ASAP7_75t_R output. The uncertainty is 30 ps for setup
and 10 ps for hold, with 5% OCV. Every path between the two clocks ends in a
two-flop synchronizer or carries data held stable while a toggle crosses, so it
is bounded by 941 ps with clock latency ignored and has no hold check. The SoC
can drive ``pclk`` from any source. Either clock may stop, or run at any
frequency up to its rated one, while no reset is held.

Inside the top, a trunk runs from the ``clk`` pin down the spine to the middle
channels, where one buffer between the two clock pins of each mirrored pair
feeds both lanes of the pair. The spine's registers hang on a tree of their own
behind a chain of delay cells, which centres the spine's spread of late
arrivals on the lanes'. Every port budget counts from the mean register arrival
of the level.

The demapper and the four decoders must therefore sit on the same clock root as
our ``clk`` pin, with their registers' insertion matched to our mean register
arrival. In clean run 2 that mean is 446.3 ps after the ``clk`` pin at SS
(335.6 ps at TT, 271.0 ps at FF), so a neighbour's registers should see the
edge about 446 ps (at SS) after our ``clk`` pin does. The standalone SDC of the
hand-off names the register clock pin nearest the mean. Inside a lane the mean
is 256.3 ps after the lane's clock pin.

Figures are at SS unless a corner is named, from clean run 2 (frozen) and
clean ECO run 2 (ECO).

===========================================  ========  ====================================  ======================
Item                                         Target    Measured                              Run
===========================================  ========  ====================================  ======================
Lane clock pin to registers, lane alone      350 ps    249.1 to 320.5 ps, mean 256.3 ps      lane, frozen
Lane, flat from the top's pair buffer        350 ps    317.3 ps (``u_lane1``: 317.4 ps);     flat, both
                                                       ECO 317.9 ps
``clk`` pin to any register                  600 ps    501.9 ps (ECO 501.9 ps)               flat, both
Skew across the hierarchy                    100 ps    78.5 ps (ECO 78.8 ps)                 flat, both
Port registers against the mean              47.05 ps  lane 22.6 ps, top 23.2 ps             lane, top
Register clock pin slew at TT                60 ps     lane 32.3 ps, top 26.5 ps             lane, top
Slew at every clock-path pin, every corner   60 ps     56.9 ps (top), lane 52.7 ps           flat and each level
===========================================  ========  ====================================  ======================

The worst clock-path pin is the input of a trunk buffer in the spine
(``clkbuf_trunk_2_0/A``). In the lane alone the worst is at a clock gate
part's clock pin.

The budgets are written against the mean as ``set_input_delay -clock clk
-reference_pin PIN``, with PIN the reference register's clock pin. For example,
the 425 ps input budget of ``llr_data`` means that the data must be at our pin
425 ps after the edge reaches our reference register, which is also when it
reaches the demapper's registers. The demapper gets those 425 ps for its
clock-to-output and wire, and we keep the rest of the period for the
pin-to-register path.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins, so the SoC can assert and release them at any time. Inside, each passes a
two-flop synchronizer that takes it on its data input, so assertion and release
both act at a clock edge, and neighbours on the same clock root see a clean
handshake when the core alone is reset (design review, row S3). Both clocks must
run while either reset is held, because each end of the register crossing
leaves reset only after the other end's clock has sampled it. A reset held while
the other clock is stopped or too slow leaves the crossing waiting, and no
mapped access completes until a further reset of full length. Both
pins are timed with a bound of 941 ps, clock latency ignored, and no hold check.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum
     - Ports
   * - ``rst_n``
     - 16 ``clk`` cycles and 2 ``pclk`` cycles
     - Every ready and valid output on ``clk`` is 0 within 6 ``clk`` cycles of the falling edge, and still 0 at the first three ``clk`` edges after the rising edge. Traffic in flight is lost, and the words that in-flight codeblocks were writing are undefined. APB accesses started from 3 ``clk`` cycles plus 2 ``pclk`` cycles after the falling edge until 2 ``clk`` cycles plus 1 ``pclk`` cycle after the rising edge end at once with ``pslverr``, and mapped accesses started from 3 ``clk`` cycles plus 2 ``pclk`` cycles after the rising edge complete normally. An access pending at the falling edge ends within 3 ``clk`` cycles plus 4 ``pclk`` cycles of it, with ``pslverr`` unless the core has answered it first.
   * - ``presetn``
     - 4 ``pclk`` cycles and 2 ``clk`` cycles
     - ``pready`` and ``pslverr`` are 0 within 4 ``pclk`` cycles of the falling edge, until the first access after release, which waits until the APB side has left reset, whatever its address, and then completes as an access started at that time would, within eight wait states at the rated clocks. The core and its traffic are untouched.

A transfer accepted before a reset takes effect counts as transferred, and the
first transfer after a reset may happen in the first cycle in which a ready or
valid output is 1 again. The specification derives both minimums (section
Resets). With ``test_mode`` at 1 the synchronizers are
bypassed and a reset acts two ``clk`` cycles sooner at both edges.

Port budgets
------------

Every budget counts from the mean register arrival of its clock, and the same
number applies to the inputs and outputs of a group. Minimum delays are 0, so
each side keeps its own hold margin. Inputs are assumed to be driven by a
BUFx4_ASAP7_75t_R, and every output drives 10 fF. Every ready and valid output
comes straight from a register.

==========  ================================================  ========  ==============  ======
Group       Ports                                             Clock     func, max       shift
==========  ================================================  ========  ==============  ======
LLR         ``llr_valid``, ``llr_data``, ``llr_ready``        ``clk``   425 ps          4 ns
Descriptor  ``desc_valid``, ``desc_data``, ``desc_ready``     ``clk``   515 ps          4 ns
Status      ``stat_valid``, ``stat_data``, ``stat_ready``     ``clk``   470 ps          4 ns
Decoder     ``decN_valid``, ``decN_last``, ``decN_data``,     ``clk``   375 ps          4 ns
            ``decN_ready`` (N = 0 to 3)
APB         ``psel``, ``penable``, ``pwrite``, ``paddr``,     ``pclk``  2.0 ns          4 ns
            ``pwdata``, ``prdata``, ``pready``, ``pslverr``
Scan        ``scan_in[38:0]``, ``scan_out[38:0]``             ``clk``   376.4 ps (40%)  4 ns
Scan        ``scan_in[39]``, ``scan_out[39]``                 ``pclk``  1.6 ns (40%)    4 ns
Test        ``test_mode``, ``scan_en``                        none      held at 0       at 1
==========  ================================================  ========  ==============  ======

``test_mode`` and ``scan_en`` are held constant in each mode, so no path from
them is timed. The top's worst setup path at SS is a port path,
``llr_valid`` into the enable of a clock gate part of the LLR skid register,
at +18.5 ps (clean run 2).

The lane is hardened once, so one set of partition budgets holds in all four
placements. The specification derives them in section Lane port budgets. The
decoder budget is the top's 375 ps plus its port buffer and the edge channel.

=========================================================  =========  ======  ===
Lane ports                                                 func, max  shift   min
=========================================================  =========  ======  ===
``rst_n``, ``cmd_*``, ``beat_*``, ``stat_*``, ``busy``     300 ps     45%     0
``dec_valid``, ``dec_last``, ``dec_data``, ``dec_ready``   440 ps     45%     0
``scan_en``, ``scan_in``, ``scan_out``                     60%        60%     0
=========================================================  =========  ======  ===

Placements and pins
-------------------

===========  ===========  ==========  ====================  =====================
Instance     Orientation  Quadrant    Lower-left (um)       Decoder port
===========  ===========  ==========  ====================  =====================
``u_lane0``  R0           north-west  (6.048, 143.040)      ``dec0_*``, west edge
``u_lane1``  MX           south-west  (6.048, 6.000)        ``dec1_*``, west edge
``u_lane2``  MY           north-east  (310.176, 143.040)    ``dec2_*``, east edge
``u_lane3``  R180         south-east  (310.176, 6.000)      ``dec3_*``, east edge
===========  ===========  ==========  ====================  =====================

The corners are those of the top's database in clean run 2. Every lane faces the
spine with its command, beat, status and scan pins, and the die edge with its
banks and decoder pins. Its clock pin is on its south edge, which faces the
middle channel in every placement. The top's decoder ports leave on M4 at the
lane's outer edge, level with the lane's own pins, and their port buffers stand
in the edge channel. Every other port of the top is on M5 at the north edge over
the spine.

==========  =====  =====  ==================================================
Lane edge   Layer  Pins   Ports
==========  =====  =====  ==================================================
east        M4     330    ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``,
                          ``cmd_*``, ``beat_*``, ``stat_*``, ``busy``
west        M4     131    ``dec_*``
south       M5     1      ``clk``, two strips 0.024 um wide and 0.240 um
                          long, centred at x = 156.732 and 156.804 um
==========  =====  =====  ==================================================

M4 tracks repeat every 0.048 um. An upright copy (R0, MY) is placed with Y a
multiple of 0.048 um, and a copy mirrored about the X axis (MX, R180) with
Y + H = 0.024 um modulo 0.048 um. The lane's height H = 131.016 um is 0.024 um
above a multiple of the pitch, so ``u_lane1`` and ``u_lane3`` at Y = 6.000 um
put every M4 pin on a track.

The MY and R180 copies put the lane's M5 tracks half a pitch (0.024 um) off
the top's, so ``clk`` is two strips of one track each. The first is on a lane M5
track and the second 0.072 um (1.5 pitches) east of it in the lane, and an M4
bar with a V4 cut under each strip joins them. The bar and cuts are shapes of
the pin in the abstract, and the lane's layout draws them as metal. A single strip wide enough for both phases
(0.120 um, the pin's first version) can't be used, because OpenROAD's detailed
router finds no access point on an M5 pin wider than one track. In every copy
one strip is centred on a top M5 track, and a route to the lane's clock
ends on that strip:

===========  ===========  ==================  ================  ================
Instance     Orientation  Strip centres x     Lane edge y (um)  On a top M5
                          (um)                                  track (um)
===========  ===========  ==================  ================  ================
``u_lane0``  R0           162.780, 162.852    143.040           162.780
``u_lane1``  MX           162.780, 162.852    137.016           162.780
``u_lane2``  MY           427.764, 427.692    143.040           427.692
``u_lane3``  R180         427.764, 427.692    137.016           427.692
===========  ===========  ==================  ================  ================

The hierarchy check of clean run 2 found no signal pin shape off M4 or off its
tracks, the clock pin of five shapes with one strip on a top M5 track in all
four placements, and the top's abstract of the lane equal to the lane's
database.

The channels to the die edge are 6.0 to 6.2 um, and the one between the north
and south lanes 6.0 um, against a limit of 12 um. The spine between the west
and east lanes is about 30 um wide.

Power
-----

The grid assumes the SoC's bump plan: one VDD and one VSS bump, 16 um across, in
every 40 x 40 um cell counted from the die's lower-left corner, VDD at
(10, 10) um and VSS at (30, 30) um within the cell. A bump feeds the grid at
every crossing of its net's M8 and M9 straps under it, which makes 945 feed
points for VDD and 798 for VSS. ``signoff/harq_power.toml`` lists them. The
top's power grid stage generates that list, and sign-off compares it with the
committed copy. A different bump plan needs a new grid and a new static drop
run.

=====  ======  ==========================================================
Level  Layer   Supply metal
=====  ======  ==========================================================
Lane   M1, M2  rails on every row boundary
Lane   M5, M6  straps every 2.7 um (M5) and 5.4 um (M6), supply pins on
               M6, 24 of each net
Top    M7      pairs of 0.544 um straps, one VDD and one VSS 0.1 um
               apart, every 5.632 um, so that a pair sits on every
               lane's centre line
Top    M8      1.9 um straps that alternate between the nets every 3 um
Top    M9      five 2 um straps of each net under every bump, the block's
               supply pins
=====  ======  ==========================================================

The static drop limit is 2% of 0.7 V. The drop at a register is the top's drop
to the lane's M6 pins plus the lane's own drop from there, so the limit is
shared as 1.5% at the top and 0.5% in a lane.

=====  =====  ==================================  ==================================
Level  Limit  VDD                                 VSS
=====  =====  ==================================  ==================================
Lane   0.5%   0.22% (1.55 mV at a trunk buffer)   0.23% (1.61 mV at bank 3's feed)
Top    1.5%   1.25% (8.72 mV at ``u_lane0``)      1.44% (10.0 mV at ``u_lane3``)
=====  =====  ==================================  ==================================

The lane figures are from clean run 2 with 75.6 mW at TT on the sustained
workload, and the top figures from the same run with the four lanes at that
power, 306.9 mW in all (about 108 mA a lane). The sums, 1.47% on VDD and 1.67%
on VSS, stay under 2%. The VSS drop at the top keeps 0.06 points of margin,
which the east lanes set, since their nearest VSS bump edge is 9.3 um from
their centre line.

Scan and test
-------------

Full scan stitches every flip-flop except the reset synchronizers and the first
stages of the crossing synchronizers. The top has 40 chains, each in one clock
domain:

============  ========  ==========================================================
Chains        Clock     Runs through
============  ========  ==========================================================
8N to 8N + 7  ``clk``   ``u_laneN`` (N = 0 to 3), the lane's own eight chains of
                        1,186 or 1,187 flip-flops
32 to 38      ``clk``   the spine's ``clk`` registers
39            ``pclk``  the APB bridge's ``pclk`` registers
============  ========  ==========================================================

In ``shift`` both clocks run at 10 ns with ``test_mode`` and ``scan_en`` at 1.
``test_mode`` selects the raw reset pins instead of the reset synchronizers'
outputs, so the tester controls reset, and it must be 0 in functional use.
``scan_en`` forces every clock gate (ICGx1_ASAP7_75t_R, through its SE pin)
open and selects the scan inputs. It reaches the flops through a buffer tree by
region, placed before routing. The tester holds ``rst_n`` and ``presetn`` while
the chains shift. Our scan shift simulation passes through all 8 lane chains
and all 40 top chains of the final netlists of both designs.

Late change
-----------

After sign-off the requirements changed what new data does with an erased LLR,
and the change lands as an ECO beside the frozen design. The interface
document, section Late change: erased LLRs of new data, gives the outcome at
every position.

=====================================  ====================  ====================================
Item                                   Frozen design         ECO design
=====================================  ====================  ====================================
Ports, pins, pin order                 as in these notes     the same
Outline, lane placements               as in these notes     the same
Port and partition budgets             as in these notes     the same
Erased LLR of new data, E at most N'   keeps the stored      is written as zero
                                       value
Every other case                       as in the interface   the same
Lane netlist                           clean run 2           the frozen lane with 372 cells
                                                             removed, 707 added and 17 swapped
                                                             to SLVT (2.38% of the lane)
Top layout                             clean run 2           the frozen top, cell for cell and
                                                             wire for wire, with the ECO lane's
                                                             GDS
=====================================  ====================  ====================================

N' stands for Ncb - F. Nothing differs at the ports. The SoC sees the same
pins, SDC and budgets, and only the GDS, the netlists, the parasitics and the
lane's Liberty change. The netlist patch (``make eco-patch``) is proved against
the synthesized ECO netlist, placed and routed on the frozen lane with every
frozen cell locked, and given its setup margin by flavour swaps
(``runs/harq_lane_eco_1.rst``). A frozen net whose new loads lie more than
20 um from its driver, or see more than 250 ps on estimates, gets a BUFx4
beside the driver for them, 66 in the patch
(``runs/harq_lane_route_5.rst``). Sign-off passes on the ECO lane with setup
+10.0 ps at SS and hold +10.5 ps at FF, and its [frozen] check finds ports,
pins, pin order, outline, placement and clock tree unchanged. The ECO top is
the frozen top's database with the ECO lane's GDS and views, and sign-off
passes on it with setup +18.5 ps at SS, hold +11.3 ps at FF and 303.5 mW. Flat timing of the ECO
design passes in both modes at SS, TT and FF (setup +10.0 ps at SS in
``func``, hold +7.8 ps at FF).

Known limits
------------

The pending list (``signoff/pending``) is empty in release 1.2. Release 1.0
(commit 5892f51) differs in its clock: a lane's insertion was 425.5 ps flat
against 350 ps, the skew across the hierarchy 108.1 ps against 100 ps, and the
lane's clock-path slew 101.6 ps at SS against 60 ps, so it is not signed off.
Its pins, outline, budgets and function are those of release 1.1, apart from
the lane's clock pin, which was on its east edge.

The limits of releases 1.1 and 1.2:

- A lane's late arrivals reach 64.2 ps after its mean, against the 60 ps that
  the specification budgets for the late side of a lane's spread. The skew
  across the hierarchy still passes with 21.5 ps to spare.
- ``fakeram_256x128`` has a typical view only, so its timing arcs are derated
  by 10% each way at every corner. Every timing figure on a path into or out of
  a bank at SS or FF is therefore an estimate, and so are the power and static
  drop figures, which take each bank at 5 mW.
- Our SDCs have no capture mode with ``test_mode`` at 1 (``func`` holds it at
  0), and our scan simulation shifts without capturing.
- The HARQ manager must clear a region when it assigns it to a new HARQ process
  (design review, row R2), and in fact before the first transmission of every
  transport block whose E is below N' (row S1), because new data leaves the
  positions that it does not reach unchanged. This holds for both designs. A
  clear is a descriptor with both flags set, and it takes no beats.
