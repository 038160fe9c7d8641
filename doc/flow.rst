Physical flow
=============

Both levels are built with OpenROAD-flow-scripts (ORFS) from ``$FLOW_HOME``, driven by ``flow/flow.mk`` and configured
by ``flow/bf_slice/config.mk`` and ``flow/figeac_bf/config.mk``. The project's own Tcl runs inside the ORFS stages as
hooks: floorplan, power grid, scan, placement repair, clock tree, antenna diodes, the timing ECO and the views of the
slice. The slice is taken to GDS first: synthesis, floorplan, placement, clock tree, routing, then a timing ECO on
sign-off's own extraction. Its timing views and abstract, written from that final database one corner a session, stand
in for the four instances while the top is synthesized, placed, clocked, routed and given its own ECO. Everything is
written below ``build/flow`` (the ORFS work home).

Make targets
------------

A stage runs again when the content of its inputs changes: RTL, constraints, configuration, the stage's Tcl and the hash
of the stage before it. Dates alone do not rerun a stage. ``NUM_CORES`` is 4 unless it is given on the command line.
The route and ECO stages run in steps, each with its own stamp in ``build/flow/stamps``, so that ``make`` resumes a
stopped run at the first step that did not finish and never repeats one that did. A stamp is touched only by ``make``
after its step has finished and is never written by hand.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``bf_slice-synth``, ``bf_slice-floorplan``, ``bf_slice-place``
     - slice netlist, floorplan with grid and scan registers, placed database with stitched chains
   * - ``bf_slice-route``
     - clock tree, global and detailed routing, fill and GDS of the slice (variant ``base``), in the steps
       ``bf_slice-route-cts``, ``-route-grt``, ``-route-drt`` and the last one (density fill, final report, GDS)
   * - ``bf_slice-eco``
     - ``signoff run --only parasitics`` on the base variant, the timing ECO on that extraction
       (``flow/common/eco.tcl``), then the final report and GDS of the variant ``eco``, which is the slice's result, in
       the steps ``bf_slice-eco-extract``, ``-eco-edit`` and the last one
   * - ``bf_slice-views``
     - ``build/flow/views``: LEF and Liberty for slow, fast and typical of the final slice, one session a corner, on
       sign-off's extraction of the final slice for that corner (``signoff run --only parasitics``: maximum RC at
       slow, minimum at fast), from an SDC without the port drivers, and the mean clock arrival at its registers for
       the top's clock balance (``SLICE_VIEW_SOURCE=placed`` writes them from the placed slice instead, with wires
       estimated from placement, as CI does)
   * - ``figeac_bf-synth``, ``figeac_bf-floorplan``, ``figeac_bf-place``
     - the same for the top, on the slice views
   * - ``figeac_bf-grt``
     - global route of the placed top, with a count of the nets across the row channel above ``u_slice2``
   * - ``figeac_bf-route``, ``figeac_bf-eco``
     - as for the slice; the top's results are its variant ``eco``
   * - ``signoff`` (top-level Makefile)
     - both levels to their ECO variant, ``signoff run`` of each level (``signoff-bf_slice`` needs only the slice, so
       with ``make -j2`` it runs beside the top's flow; ``signoff-figeac_bf`` first runs ``power-sources``, which
       checks that the committed feed points of the top's IR check are the routed top's), then the project's own
       checks (``scripts/scripts.mk``, target ``own-checks``) on sign-off's extraction of each level
   * - ``handoff`` (``scripts/handoff.mk``)
     - the views for chip integration in ``build/handoff`` from the final databases and sign-off's outputs, as listed
       in the chip integration notes, section "Hand-off files"
   * - ``ci-flow``, ``ci-flow-bad``
     - slice through placement, then the CI checks and the floorplan check of the slice; the CI checks fed constraints
       that name a missing port, which must fail
   * - ``check-floorplan``, ``check-floorplan-bad``
     - floorplan and scan targets of both levels; the same check fed a wrong routing setting, which must fail
   * - ``bf_slice-early``, ``figeac_bf-early``
     - ``signoff run --early`` on the placed database of the level

Each stage's hash covers the files below and the hash of the stage before it, so a change reruns that stage and every
later one.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs hashed
   * - slice ``synth``
     - ``rtl/common/*.sv``, ``rtl/slice/*.sv``, ``flow/outline.mk``, ``flow/bf_slice/config.mk``, ``bf_slice.sdc``
   * - slice ``floorplan``
     - the outline, the configuration and SDC, ``macros.tcl``, ``scan.tcl``, ``scan_swap.tcl``, ``tracks.tcl``,
       ``fastroute.tcl``, ``rows.tcl``, ``flow/bf_slice/floorplan.tcl``, ``pdn.tcl``
   * - slice ``place``
     - ``scan_stitch.tcl``, ``place_repair.tcl``, ``via_rc.tcl``
   * - slice ``route``
     - ``pre_cts.tcl``, ``clock_taps.tcl``, ``post_cts.tcl``, ``pre_grt.tcl``, ``post_grt.tcl``, ``via_rc.tcl``,
       ``block_antennas.tcl``, ``antenna_margin.tcl``
   * - slice ``eco``
     - ``eco.tcl``, ``clock_taps.tcl``, ``via_rc.tcl``, ``antenna_margin.tcl``
   * - ``bf_slice-views``
     - ``abstract.tcl``, ``lef_antennas.tcl`` and ``SLICE_VIEW_SOURCE``
   * - top ``synth``
     - the slice views' hash, ``rtl/common/*.sv``, ``rtl/top/*.sv``, the outline, ``flow/figeac_bf/config.mk``,
       ``figeac_bf.sdc``
   * - top ``floorplan``
     - as for the slice, with ``flow/figeac_bf/floorplan.tcl``, ``keepouts.tcl`` and ``pdn.tcl``
   * - top ``place``
     - ``scan_stitch.tcl``, ``place_repair.tcl``, ``via_rc.tcl``, ``flow/figeac_bf/global_place.tcl``
   * - top ``route``
     - ``pre_cts.tcl``, ``clock_taps.tcl``, ``clock_balance.tcl``, ``post_cts.tcl``, ``pre_grt.tcl``, ``post_grt.tcl``,
       ``via_rc.tcl``, ``block_antennas.tcl``, ``antenna_margin.tcl``
   * - top ``eco``
     - ``eco.tcl``, ``clock_taps.tcl``, ``via_rc.tcl``, ``antenna_margin.tcl``, ``flow/figeac_bf/clock_eco.tcl``,
       ``clock_balance.tcl``, ``eco_parasitics.tcl``, ``spef_merge.py``

Files in ``flow/common`` unless a folder is given. ORFS itself, the PDK and the ``signoff`` command are not hashed, so a
change to any of them calls for an empty ``build`` folder.

The CI checks fail on any warning while the SDC is read afresh (a name that matches nothing), on any line from
``check_setup`` (unconstrained endpoints, unclocked registers, loops), on a macro outside the core, off the
manufacturing grid, unfixed or overlapping another, on ``check_placement``, and on a supply pin without a net or a
supply net that fails ``check_power_grid``.

Constraints
-----------

One SDC per level serves every mode. The mode comes from ``SIGNOFF_MODE`` or the Tcl variable ``sdc_mode`` and is
``func`` otherwise. Case analysis on ``scan_en`` and ``test_mode`` is applied only when a mode is named. The flow names
none, so the shift paths get hold repair as well.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 11.428 ns
     - 50 ns
   * - ``pclk`` (top)
     - 40 ns
     - 50 ns

Both levels use 0.34 ns of setup and 0.05 ns of hold uncertainty, 5% early and late derates on cell and net delays,
``sg13g2_buf_4`` as the driver of every input and 20 fF on every output. Port delays count from the mean clock arrival
at the registers (``at_mean_arrival``), with a minimum of 0 ns everywhere.

.. list-table:: Top port budgets in func (maximum, each way)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``stft_*``
     - ``clk``
     - 4.6 ns
   * - ``mask_*``
     - ``clk``
     - 6.3 ns
   * - ``beam_*``
     - ``clk``
     - 5.1 ns
   * - APB inputs and outputs
     - ``pclk``
     - 20 ns
   * - scan ports
     - ``clk``, ``pclk`` for bit 4
     - 40% of the period
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 ns

``scan_en`` and ``test_mode`` hold still in func, so they get no budget outside and the flow times their trees against
what the slices' views ask at their pins. In shift every port of both levels has 20 ns each way.

``rst_n`` and ``presetn`` are asynchronous in func and reach only the reset synchronizers there. Each has a
``set_max_delay -ignore_clock_latency`` of one ``clk`` period (11.428 ns) and a hold false path. Every crossing between
``clk`` and ``pclk`` has the same bound in both directions and in both modes, because ``cdc`` holds its data stable
while a request is up.

Slice budgets
~~~~~~~~~~~~~

A link is one cycle from a top register through repeaters to a slice register, or back, so one cycle of 11.428 ns less
0.34 ns of uncertainty (11.088 ns) is split between the levels. Because the tree delivers the same arrival to top and
slice registers, both sides count from the same mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the slice
     - Inside the slice
   * - ``bin_*``, ``wgt_credit``, ``scan_in`` (inputs)
     - 6.5 ns
     - 4.59 ns
   * - ``wgt_*``, ``bin_credit``, ``scan_out`` (outputs)
     - 6.5 ns
     - 4.59 ns
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 3.5 ns
     - 7.59 ns

Link registers sit next to the slice pins, so the inside share of a link is one buffer, a short wire and the setup
time. The outside share holds the top register's clock-to-output, up to about 4 mm of repeated wire to ``u_slice3`` and
the mismatch between the trees, which the flat skew limit holds to 0.7 ns. The reset and the test enables reach all of
the slice's registers (about 7,000) through a tree about five buffers deep across 1.9 mm, so they get
most of the cycle inside. The top drives each slice reset from its own register, which must reach the slice pin within
3.5 ns of the mean arrival. Hold is repaired on both sides against a minimum of 0 ns.

Floorplan
---------

The outlines are set in ``flow/outline.mk`` alone. The slice is ``SLICE_WIDTH`` by ``SLICE_HEIGHT`` (2,150 x 1,820 um,
derived from the placed area in the design plan, section "Size") with a core 7.56 um (two rows) inside the die. The top
die follows from the slice:

* width = corridor (100) + 3 x 2,150 + 2 channels (40) + east margin (20) = 6,650 um
* height = 2 x 1,820 + row channel (40) + 2 x 18.9 margin = 3,717.8 um, rounded up to 3,720 um

The notch starts at x = 0.6 W = 3,990 um and y = 0.55 H = 2,046 um. ``u_slice0`` ends at the notch's west edge, which
leaves about 1,800 um for the top logic west of it, and the strip between ``u_slice3`` and the notch is about 206 um
high. Positions are snapped to the 0.48 um site and the 3.78 um row, so the channels come out at 39.6 um (between
south-row slices) and 39.7 um (between the rows).

.. list-table:: Macros
   :header-rows: 1

   * - Level
     - Instance
     - Orientation
     - Place
   * - slice
     - ``u_cov_speech``, ``u_cov_noise``
     - MX
     - along the south edge from the west corner, 20 um apart, pins north
   * - slice
     - ``u_weights``
     - R0
     - north-east corner, pins south
   * - top
     - ``u_slice1`` to ``u_slice3``
     - R0
     - south row after the corridor, pins north
   * - top
     - ``u_slice0``
     - MX
     - north-east corner of the core west of the notch, pins south
   * - top
     - ``u_frame_buf``
     - R0
     - north-west corner, pins south
   * - top
     - ``u_mask_buf``
     - MX
     - middle of the top logic's south edge, pins north

Macros are found by master name and placed from their sizes. Rows stop 10 um short of every macro, so a 40 um channel
keeps 20 um of rows for repeaters and clock buffers. At the top the notch carries a hard placement blockage, an
obstruction on every routing and cut layer, and no rows. Soft blockages cover the south row band, the strip and the
halo west of ``u_slice0`` during global placement, so the synthesized logic stays in the top logic region while
repeaters, port buffers and clock buffers may still go into the channels. The bottom 120 um of each channel between the
south-row slices is left open for the retiming registers of the slice chains.

Pins are placed one by one on the 0.48 um track grid and fixed, so the ORFS pin placer leaves them. The slice has all 34
pins on the north edge from 100 um east of the core corner, 6 um apart, by interface: reset and test, bin link,
clock, weight link. At the top, STFT and beam are on the west edge beside the top logic (5 um apart), the reset and
the top's test pins on the west edge below it, the clock and the scan pins of slices 0 and 1 at the mouth of the
channel between ``u_slice1`` and ``u_slice2``, and those of slices 2 and 3 at the next mouth. The 103 mask, APB and
``pclk`` pins share the 100 um corridor mouth: 0.72 um apart on alternating Metal2 and Metal4 (1.44 um on each layer),
they take 74 um.

Routing tracks follow the 0.48 um site grid across and the 0.42 um row grid along on Metal1 to Metal5. Global routing
keeps 35% of Metal2, 50% of Metal3 and 85% of the layers above. Signals use Metal2 to Metal5 in the slice and Metal2 to
TopMetal1 at the top.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - slice
     - Metal1
     - rails on every row
   * - slice
     - Metal5
     - 2 um lines, 2 um apart, 9 um pitch, across the SRAMs' upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``)
   * - slice
     - TopMetal1
     - 4 um stripes, 4 um apart, 75.6 um pitch, upright; these are the slice's supply pins
   * - top
     - Metal1, Metal5
     - rails; Metal5 across the two top SRAMs as in the slice
   * - top
     - TopMetal1
     - 4 um stripes, 4 um apart, 73.69 um pitch, upright, kept off the slices by an obstruction
   * - top
     - TopMetal2
     - 10 um straps, 5 um apart, 100 um pitch, across the whole L and the block's supply pins

The rails reach TopMetal1 through via stacks. Metal5 is used over the SRAMs only, because pdngen cannot drop a rail's
stack within a few microns of a Metal5 line, which left the rails near every Metal5 stripe of a cell grid unconnected
(PDN-0179). The top's TopMetal1 pitch is the distance between the centres of the two south-row channels (1,989.6 um)
divided into 27, with the offset set so that a VDD/VSS pair sits in the middle of each channel and another in the
corridor. The TopMetal2 offset puts a pair in the middle of the row channel, so the rows there and in the strip reach
the straps. The straps join the slices' TopMetal1 pins by vias only. Where two TopMetal2 lines wider than 5 um run side
by side for more than 50 um they must be 5 um apart (TM2.bR), which sets the spacing in each pair.

The abstract of the slice keeps its obstructions on Metal1 to Metal5. Its TopMetal1 obstruction is removed because the
slice uses TopMetal1 for its supply pins alone, and the top then places its own obstruction over each slice.

Scan
----

Every register becomes a scan register after floorplan and before the grid is built (``flow/common/scan_swap.tcl``):
``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and the like, by creating the scan cell with the same connections. The top's
retiming registers of the slice chains are left plain because they already sit on those chains, between ``scan_in[5+]``
and the slice pins and between the slice pins and ``scan_out[5+]``.

After global placement (``flow/common/scan_stitch.tcl``) the registers of each clock are ordered by a serpentine over
bands as tall as their mean spacing and cut into chains of equal length: four on ``clk`` in the slice (bits 0 to 3),
four on ``clk`` (bits 0 to 3) and one on ``pclk`` (bit 4) at the top. A chain never ends on a register whose data come
from another clock, a port or a constant (a synchronizer's first stage). Port buffers stay on the scan ports. At the top
the retiming registers are first moved to their channel mouth, and detailed placement gives them sites there. Global
placement is not timing-driven (``GPL_TIMING_DRIVEN`` = 0) because the chains exist only after it.

Placement ends with a setup repair on the legal placement (``flow/common/place_repair.tcl``): wires estimated from
placement, ideal clocks, design rules repaired first, then sizing, pin swaps and buffering on the failing paths, and a
detailed placement again. The stock flow sizes nothing for timing before the tree, and nets left on the smallest
buffers cost up to 3 ns at both levels (runs P4 and P5). The step then connects the supplies of the cells that it added.

Clock tree
----------

The tree is built with clusters of 8 sinks at most (the Liberty fanout limit binds it). The slice's is built of
``sg13g2_buf_8`` (``CTS_BUF_LIST``), a buffer every 150 um (``CTS_BUF_DISTANCE``): the stock tree of ``sg13g2_buf_16``
a buffer every 100 um took 40% of the slice's power on the workload (plan, section "Power on the workload"). The top
keeps the stock tree, a buffer every 100 um: with ``sg13g2_buf_8`` every 200 um and slice chains of the same cell, run
C9's flat clock report read 5.333 ns of insertion and 1.012 ns of skew at the slow corner (limits 5.1 and 0.7).
Timing repair is moved out of the tree step (``SKIP_CTS_REPAIR_TIMING``) into ``flow/common/post_cts.tcl``, which reads
the SDC again with the tree built, so that the port budgets count from the real mean arrival, then repairs.

The tree is designed around three rules of the plan (section "Clocking"), in ``flow/common/pre_cts.tcl``,
``clock_taps.tcl`` and ``clock_balance.tcl``:

* Early SRAMs. Before the tree builder runs, the clock pins of the 2048x64 SRAMs (``EARLY_CLOCK_MASTERS``: the two
  covariance memories of the slice, ``frame_buf`` at the top) are taken off the clock net and the registers that take
  their read data are noted. Once the tree stands, each SRAM gets a ``sg13g2_buf_16`` of its own, fed from the tree
  buffer nearest to the SRAM among those that arrive 0.15 to 0.45 ns ahead of the target, the target being the mean
  arrival at those registers less ``EARLY_CLOCK_OFFSET`` (1.5 ns). The buffer stands beside its tap, so that the long
  wire is its own and the rest of the tree keeps its load.
* Fanout. The tree builder leaves a few small gated branches on one buffer with more than 8 sinks. Such a buffer gets
  clones of the same cell on the same input net, each with at most 8 of the sinks nearest to it, so that no sink
  gains a level.
* Gated branches (slice). The tree builder builds each gate's subtree apart, then delays every branch until its mean
  arrival meets the slowest one's, so the slice's insertion is set by its deepest gated branch. In run C8 that was
  ``link_tx``'s 280-register packet shift register (3.04 ns at the tree stage, slow corner), then ``cov_datapath``'s
  400-register pipeline (2.89 ns), and the routed slice's latest register clock was 2.98 ns against 2.60 ns in C7.
  Each now has a gate for every 56 packet registers and for every pipeline stage, on the same enable.
* Slice pins (top). The four slice clock pins leave the tree builder too. Each gets a chain of ``sg13g2_buf_16``, one
  every 500 um along the channel from the ``clk`` port, then delay cells at the head of the faster chains until every
  pin sees the latest arrival within 30 ps. The top's own registers must then arrive at the slice pins' arrival plus
  the slice's mean insertion (from the slice views): delay cells go between the port and the tree's root, or at the
  head of every chain if the top's tree is the slower one. Arrivals are the slow corner's.
* Retiming registers (top). The 32 retiming registers of the slice scan chains (``GROUP_CLOCK_REGISTERS``) sit at the
  channel mouths beside the clock port, about 2 mm from the top's other registers. Left to the tree builder they were
  reached through 30 levels and a repaired 1.4 ns wire (first trial of run T1). They leave the tree builder too and
  get, in groups of 8 by position, chains of their own from one shared buffer on the port, with delay cells at the
  head until the group meets the mean arrival of the top's other registers.
* Root trunk (top). The tree builder joins the port to its root by a long wire with a few repeaters, whose delay
  hardly shrinks at the fast corner while the slice chains' does, so the top registers arrived relatively late there
  and slice-to-top links missed hold. Those repeaters are replaced by a chain every 500 um of the slice chains' cell
  (``BLOCK_CLOCK_BUFFER``, second trial of run T1).
* Clock wire estimate (top). The platform estimates clock wires at 2.49 ohm and 0.145 fF an um, about Metal2. The
  top's long clock wires run on Metal4 and above, and on the final layout of run T1 that estimate made the top's tree
  0.67 ns slower than sign-off's extraction and the slice chains 0.27 ns slower, so the top's registers, balanced on
  the estimate, arrived 0.4 ns ahead of the slices' (flat skew 1.225 ns). With 0.65 ohm and 0.14 fF an um
  (``set_top_clock_wire_rc``) the estimate of the same layout is within 0.021 ns of the extraction on average over
  the 2,864 top registers (standard deviation 0.035 ns) and within 0.044 ns at the slice pins; the top's balancing
  steps use it.
* Gated branches (top). The tree builder hangs each clock gate on the tree as one sink and builds the gate's own
  subtree apart, so the branches behind the 38 gates of the top ended at different depths: on run T1's extraction
  their registers' means ran from 3.44 to 3.91 ns against 3.96 ns for the registers without a gate. Each gate whose
  registers arrive more than 50 ps ahead of those gets delay cells ahead of its clock pin, chosen by the cells'
  nominal delay (``delay_cell_for``) and measured again after each round (``balance_gated_branches``).
* Last pass (top). Legalization and the new loads move the arrivals that the earlier steps met, so a last pass adds
  delay only: the slice pins to the latest of them, the root to the slice pins plus the slice insertion, and each
  register group to the top's new mean.

Via resistance
--------------

The platform's ``setRC.tcl``, which every ORFS stage sources on loading, sets 2 ohm a cut on Via1 to Via4 where the
technology LEF and sign-off's extraction have 20 ohm. On the routed trial slice (run R1) the flow then read +0.56 ns of
setup slack where sign-off read -0.117 ns. ``flow/common/via_rc.tcl`` puts the LEF's values back, in the database and
for the estimates, from the hooks of every stage that times or extracts: placement repair, the tree (pre and post),
global route and the final report.

Antennas
--------

Every antenna repair of the flow (global route, detailed route, ECO) is given a ratio margin of 10%
(``ANTENNA_RATIO_MARGIN``, ``flow/common/antenna_margin.tcl``). ORFS calls ``repair_antennas`` without a margin and has
no setting for one, so the hook wraps the command once per session. OpenROAD's ``-ratio_margin`` lowers the partial
ratios only (the via rules' 20), while the kit's rules on the metal layers are cumulative ratios (200, or 3,200 and more
where the net's driver or diodes have 0.16 um2 of diffusion or more). For the length of each repair the wrapper
therefore also lowers every routing layer's cumulative area ratio in the database's technology to 90% (200 to 180),
and sets the kit's figure back before anything is checked or written. ``check_antennas`` still counts faults against
the rule itself. The diffusion-dependent limits are left as the kit has them: the database sets them only as a whole
table and gives none back to read.

On run C2's slice, ``repair_antennas -ratio_margin 10`` alone had found no net to repair while 14 gate pins stood
between 90% and 99.8% of the cumulative limit. A trial of the wrapper on C2's routed slice (before fill) found 13 nets
above 90% of the cumulative ratio and inserted 16 diodes; counted on the same wires with the diodes joined, no net stood
above 90% and none over the rule (the trial's route of the changed nets was stopped unfinished, since it ran without the
flow's routing settings). The post-route repair of ORFS's ``detail_route.tcl`` is followed by a route of the changed
nets there; the ECO repairs to the margin after its own route, in up to three rounds of diodes and route, and stops
after a round that inserts no diode. A round's diodes are counted in the database, as the antenna cells after the
repair less those before it: ``repair_antennas`` returns a figure for the whole session, not for the call, so up to run
C6 a loop on its value went all three rounds once the first had inserted a diode (run C3's top: 16, then 1, then 1).

The slice abstract gives each signal pin the gate area of the cells that its net feeds inside the slice
(``ANTENNAGATEAREA``) and the diffusion of its driver and diodes (``ANTENNADIFFAREA``), summed from the cells' LEFs by
``lef_antennas.tcl``, which the top's hand-off abstract uses too. The wires inside the slice are not given as partial
metal areas. ``test_mode`` reaches no cell inside the slice and has no antenna data.

At both levels, once global routing and its timing repair are done (``flow/common/post_grt.tcl``), every input of the
blocks named in ``ANTENNA_BLOCK_MASTERS`` gets an ``sg13g2_antennanp`` just outside the block's edge at its pin, and each
gate that an output of such a block drives gets one beside it (``block_antennas.tcl``): the slices and the top's two
SRAMs at the top, the slice's three SRAMs in the slice. Detailed placement legalizes them and an incremental global
route joins them. A slice's abstract gives its pins' gate and diffusion areas but not the wires behind them, and the
router's antenna check does not count an SRAM's own pin wire (up to 41% of the kit's ratio), so without the diodes a net across such an edge can break the rule in the GDS while
``check_antennas`` passes. The diodes are placed after the
repair because a diode beside a load keeps the whole wire from the block pin on the driver's net, so a hold buffer in
front of that load only adds to the driver's slew, and the repair takes such a buffer back. With the diodes in place
before the repair, run T2's global route spent 25 of its 30 minutes with ``u_collect.g_slice[2].u_rx.beat_valid`` at
+0.061 ns against the 0.12 ns margin.

``make antenna-strict`` (``scripts/antenna_strict.py``, one of the own checks) judges each level's final GDS with the
metal and gates inside the SRAMs and slices, which sign-off's antenna check does not see. It runs the kit's antenna deck
changed at run time (in the build folder) so that a driver or a diode protects a gate only from the layer whose metal
joins it; every cumulative ratio is then judged against the technology LEF's 200, and any marker fails. The kit's deck
as it stands passes most such nets, since it counts a driver that only a higher metal joins. ``make antenna-strict-bad``
runs it on one gate at the end of a 0.2 x 400 um Metal2 wire (``tests/cases/antenna_strict``), where it must fail at a
ratio of 331 on Metal2, and on the same wire with a diode, where it must pass.

Timing ECO
----------

The flow's own extraction and sign-off's differ (R1: 0.68 ns on the worst setup path), so each level ends with an ECO on
sign-off's extraction (``flow/common/eco.tcl``). It reads the routed base variant and sign-off's SPEF of each corner,
removes the fillers, opens an incremental global route, repairs design rules, setup and hold with 30 ps of margin, gives
a buffer to every input port whose net meets a cell other than a buffer, and to every output port driven by another cell
(setup repair removes port buffers where it gains by it; where the output's net has loads inside the level as well, the
new buffer drives the port alone and those loads stay on the driver's net, since a buffer inserted on the whole net took
them along and left two antenna faults in the first ECO of run R3), legalizes, destroys the wires of every net whose
cells were added, resized or moved, closes the incremental route, routes those nets in detail, inserts diodes wherever a
net stands above 90% of an antenna ratio (section "Antennas") and routes again, up to three rounds, leaving any fault
that remains to sign-off's antenna check, fills and writes ``6_1_fill.odb`` of the variant ``eco``, whose final report
and GDS follow as usual. In the slice, before the skew and timing repair, every register whose clock arrives more than
``ECO_SKEW_TARGET`` (0.44 ns) ahead of the latest gets a buffer on its clock pin, one buffer for the early registers of
a clock net, placed at the first of them. A load of such a buffer more than 150 um from it, or beyond its eighth, then
gets a buffer of its own beside it on the same clock net, so that it keeps one buffer's delay, and the trim runs again
on the new buffers' delays (up to three rounds): in the first slice ECO of run C11 one ``sg13g2_buf_2`` drove four
registers over 336 um and gave their clock pins 164.5 ps at the typical corner, where sign-off allows 150. The top sets the target beyond any
arrival, so that nothing is trimmed there: its registers are balanced against the slices, and a trim towards the latest
top register broke that balance in the first ECO of run T1 (2,088 buffers, hold -0.33 ns on slice-to-beam paths, 346
clock pins over the slew limit).

Instead the top's configuration names ``flow/figeac_bf/clock_eco.tcl`` (``ECO_CLOCK_TCL``), which ``eco.tcl`` sources
after its design repair. It measures the tree's balancing steps again on sign-off's extraction and mends them with
delay cells at the heads of whole branches, never at single registers: the gated branches to the registers without a
gate (for ``clk`` and ``pclk``), the four slice pins to the latest of them and the top's registers against the slice pins plus the slice's mean
insertion (a delay cell at the head of the tree's trunk, or at the slice chains' heads), and each group of retiming
registers to the top's mean, where a late group loses the delay cell of its chain nearest its excess. Each round is
measured before the next, on one SPEF a corner that ``flow/common/spef_merge.py`` writes (``eco_parasitics.tcl``): the
extraction for every net whose pins the ECO left as they were, and the placement estimate, with the top's clock wire
estimate, for every net that it added or whose pins it changed; the estimate's capacitances take the extraction's
corner scale. OpenSTA's ``read_spef`` drops every parasitic read or estimated before it, so that with the extraction
read alone, as up to run C11, the ECO's new nets were timed without wire: C11's clock step balanced the slice pins to
1.962 to 2.015 ns and sign-off read 1.981 to 2.275 ns, flat skew 0.724 ns against 0.7. Read with the merged SPEF,
C11's final top gives 1.974 to 2.222 ns. The merged reading holds from the clock step on, through the timing repair
after it; the slice's ECO reads the extraction alone. Last, a
clock net with a register, gate or macro clock pin over 160 ps at the slow corner (sign-off allows 150 ps at the
typical corner, about 186 ps at the slow one) has its loads grouped by place, each group within 150 um of its first
load: the group nearest the driver stays, and each other group gets a copy of the driver at its centre; where even the
nearest group lies more than 150 um from the driver, it gets a copy too and the driver goes. Halving such a net
instead left 213 ps at one pin on the trial ECO of T1's database, whose loads lay 1.2 mm apart.

At both levels, every legalization of the ECO (its own, the skew trim's and the clock step's) holds the cells that
stand as they stood when the ECO began, same master and same place, ``FIRM`` for its length and ``PLACED`` again after
it, so that only added, resized and moved cells move and only their nets are routed again. One test, ``eco_unchanged``
in ``eco.tcl``, serves both the hold and the choice of nets to route again. Up to run C6 only the top's clock step held
cells so: in run C3 a clock driver's copy placed on a repair buffer pushed that buffer one row aside, and the ECO then
routed the buffer's 800 um clock net to two APB registers again, at 203 ps in sign-off against 91 ps before. The ECO's
log gives the number of cells held at each legalization and the number of cells of unchanged master that moved.

The slice's timing views for the top are written on sign-off's extraction of the final slice as well, one corner a
session (stage ``bf_slice-views``): sign-off times slow with the maximum RC and fast with the minimum, and the flow's
own final extraction is nominal RC at every corner. Written on that nominal extraction, as up to run C2, the fast view
of C2's slice had its hold checks at the inputs up to 36 ps lower and its clock-to-output times up to 31 ps higher than
on sign-off's fast extraction, which hides that much hold at the top, and the slow view's mean register arrival was
32 ps early (2.166 ns against 2.198 ns); the typical views were the same.

Checks
------

``scripts/check_floorplan.tcl`` holds a placed level to ``flow/LEVEL/floorplan_targets.tcl``: utilization against 52% in
the slice, macro orientations and edges, pin edges by interface, the channel widths against 40 um, the notch (blockage,
obstructions, no rows, cells or supply wires), rows kept from macros, every scan chain traced from its ``scan_in`` to
its ``scan_out`` on one clock and with ``SCE`` from ``scan_en``, the slice chains through their retiming registers, and
the routing layers. ``tests/cases/check_floorplan/slice_top_layer.args`` gives the slice a top routing layer of
TopMetal1; ``make check-floorplan-bad`` passes only if the check then fails on the routing item.

Status
------

The figures of every run are kept in ``runs/`` (the run table and one record per deciding run), with the commit that
made them. The flow ends at placement in CI (the top at synthesis, on the placed slice's views) and at the GDS of the
ECO variant of both levels in ``make signoff``.
