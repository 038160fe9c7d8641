Chip integration
================

``figeac_bf`` is delivered to the chip as a hard block: an L-shaped layout of 6,650 x 3,720 um with four placed
instances of the hardened bin slice ``bf_slice``, two top SRAMs and the top logic, timed at 87.5 MHz in IHP SG13G2. The
chip sees it through the views that ``make handoff`` writes to ``build/handoff``. This page gives what the chip needs
to place, supply, clock, constrain and test the block. The ports themselves, their protocols and the registers are
specified in the interface specification.

Every table marked as generated is written by ``scripts/handoff/integration_tables.py`` (``make integration-tables``)
into ``doc/generated`` from the final databases, the hand-off views, the sign-off reports of both levels and two flat
sta runs on sign-off's extraction. The tables were generated from the databases of run C7, release 1.1 (commit
754d99f, record ``runs/c7_release_1_1.rst``), and are not edited by hand. Each generated file names its sources in its
first line.

Outline
-------

The die is the rectangle from (0, 0) to (6,650, 3,720) um. The notch for the chip's microphone ADC bank is its
north-east corner, x > 3,990 um and y > 2,046 um (0.6 of the width and 0.55 of the height, 2,660 x 1,674 um), which
leaves an L of 20,285,160 um2. The block places and routes nothing in the notch. Its database carries a placement
blockage there and an obstruction on every routing and cut layer, and so does the abstract.

.. list-table:: Outline of figeac_bf
   :header-rows: 1

   * - Part
     - Lower left (um)
     - Upper right (um)
   * - die (bounding box)
     - (0, 0)
     - (6,650, 3,720)
   * - south part of the L
     - (0, 0)
     - (6,650, 2,046)
   * - north-west part of the L
     - (0, 2,046)
     - (3,990, 3,720)
   * - notch
     - (3,990, 2,046)
     - (6,650, 3,720)

The abstract (``figeac_bf.lef``) gives the bounding box as its ``SIZE`` and the two parts of the L as ``OVERLAP``
shapes, so that a placer which reads them can put the ADC bank into the notch. Every routing layer is obstructed over
the whole box except TopMetal2, which the block uses for its supply straps alone. The notch is obstructed on every
routing and cut layer, TopMetal2 included. The core starts 18.9 um inside the die on every side.

The four slices are placed as in the physical flow notes, section "Floorplan": ``u_slice1`` to ``u_slice3`` in R0 in the
south row after a 100 um corridor at the west edge, and ``u_slice0`` in MX in the north row, ending at the notch's west
edge. The slice itself is a rectangle of 2,150 x 1,820 um with all 34 signal pins on its north edge on Metal4.

Pins
----

The top's signal pins are on the west and south edges. STFT and beam pins are on the west edge beside the top logic, the
reset and the top's test pins below them, the mask, APB and ``pclk`` pins at the mouth of the corridor on the south
edge (alternating Metal2 and Metal4), and ``clk`` and the slice scan pins at the mouths of the two channels between the
south-row slices. Every pin is fixed on the 0.48 um track grid. Positions below are pin centres along their edge.

.. include:: generated/pins.rst

Antenna data
~~~~~~~~~~~~

Every signal pin of both abstracts carries antenna data. ``ANTENNAGATEAREA`` is the gate area of the cells that the
pin's net feeds inside the block and ``ANTENNADIFFAREA`` the diffusion of its driver and antenna diodes, each the sum of
the cells' own LEF figures (the wires inside the block are not given as partial metal areas). The slice abstract is
written this way by the flow, and the hand-off checks it before the copy: a signal input without ``ANTENNAGATEAREA``
or an output without ``ANTENNADIFFAREA`` fails ``make handoff``, except for a pin that reaches no cell. The top's
abstract is written by the same method (``scripts/handoff/abstract.tcl``) and checked alike. The pins that reach no
cell are ``test_mode`` of the slice and, at the top, the APB inputs that no register takes (``pprot``, ``pstrb[3]``
and ``pwdata[31:20]``).

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are horizontal TopMetal2 straps, 10 um wide with 5 um
between the straps of a pair and 100 um between pairs, across the whole L. The straps of the south part run from
x = 19.2 um to x = 6,630.72 um, and those of the north-west part from x = 19.2 um to x = 3,988 um, 2 um short of
the notch. The block joins the straps to its own TopMetal1 grid and to the slices' TopMetal1 supply pins by vias. The
block draws nothing else on TopMetal2.

The chip's grid attaches on TopMetal2 at the strap ends: at the west edge for every strap, and at the east edge of the
south part for the straps below the notch. A ring or straps of the chip on the same tracks can be extended onto the
ends, because the abstract leaves TopMetal2 free outside the notch. The chip must keep 5 um from any strap where its
own TopMetal2 lines wider than 5 um run beside it for more than 50 um (TM2.bR). The SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins are tied to ``VDD`` and ``VSS`` inside the block.

IR drop
~~~~~~~

The static drop limit is 3% a rail for the block, shared 1.5% to the top grid and 1.5% inside a slice, because the
drops of the two levels add. Sign-off measures the top with the chip's feed points: a point on each strap at each end
that the chip can reach, half a strap width in from the end (57 points a net: both ends of the 20 straps of the south
part, the west end of the 17 straps of the north-west part). ``scripts/power_sources.tcl`` finds the straps in the
routed top and writes them to ``signoff/figeac_bf.sources.toml``, which the top's sign-off configuration includes;
``make power-sources`` fails where the committed list is not the routed top's. The drop along the straps is therefore
in the top's figure; the worst point lies in ``u_slice0``, under the north-west straps, which are fed from the west
only. The slice is measured with ideal supplies over its own TopMetal1 pins (28 stripes a net, each over the slice's
whole height), since the slice is signed off apart from the top.

.. include:: generated/ir_drop.rst

What the slice's figure leaves out: inside the top, a slice's stripes take current only where the top's straps cross
them, every 100 um along each stripe, so the drop along the stripes between two crossings adds to the slice's figure.
A probe on run C6's databases fed the slice's stripes at those crossings alone (504 points a net, where the top's
straps cross ``u_slice0`` in MX and ``u_slice1`` in R0, taken from the routed top) and ran sign-off's IR check of
the slice with them: ``VDD`` 0.064% (0.768 and 0.769 mV) and ``VSS`` 0.036% (0.435 and 0.430 mV), against 0.063%
(0.754 mV) and 0.035% (0.420 mV) over the whole stripes. The probe is not one of the project's checks, and it was not
run again on the release's databases.

The drops of the two levels are added for the block, and what remains of its limit is left to the chip. That share
must cover the chip's own grid up to the strap ends. The figures are static, from the workload's average currents.

Clocks
------

``clk`` (87.5 MHz, 11.428 ns in func, 50 ns in shift) enters at the south edge between ``u_slice1`` and ``u_slice2``.
``pclk`` (25 MHz, 40 ns in func, 50 ns in shift) enters at the corridor mouth and reaches only the APB registers and the
``pclk`` side of the crossings. The two clocks are asynchronous.

The block owns its whole tree from the ``clk`` port to every register, SRAM and slice clock pin. Each slice clock pin
is fed by a chain of ``sg13g2_buf_16`` of its own from the port, with delay cells at the head of the faster chains,
and the top's registers are delayed to the slice pins' arrival plus the slice's mean insertion, so that top and slice
registers see about the same arrival. The latencies below are flat, on sign-off's extraction of both
levels, early and late with the 5% derates of the constraints.

.. include:: generated/clock_latency.rst

The 2048x64 SRAMs (the two covariance memories of every slice and ``frame_buf`` at the top) are clocked about 1.5 ns
ahead of the registers that take their read data, because their read access of 9.0 to 9.15 ns at the slow corner
leaves too little of the cycle otherwise. Their address and write inputs, which have over 5 ns of slack, pay for it.
The offsets are in the tables of the next section.

What the chip must provide at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget of the block counts from the mean clock arrival at its registers, not from the clock port. A chip
register that talks to a block port must therefore be clocked at the block's port arrival plus that mean, or the
difference comes out of the budgets below. The timing views carry the same fact in their clock-tree arcs and in the
large hold requirement on their inputs.

.. include:: generated/clock_arrival.rst

The block was signed off with these conditions at its clock ports, which the chip's tree must meet:

* the period of the mode (``clk`` 11.428 ns, ``pclk`` 40 ns in func, 50 ns in shift),
* no more than 0.34 ns of setup and 0.05 ns of hold uncertainty at the port,
* a drive at least as strong as ``sg13g2_buf_4``, the driving cell of every input in the constraints, and
* 5% of on-chip variation, early and late, as the block's derates.

.. list-table:: Port budgets of figeac_bf in func, from the mean register arrival of their clock
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max (ns)
     - Output, max (ns)
   * - ``stft_*``
     - ``clk``
     - 4.6
     - 4.6
   * - ``mask_*``
     - ``clk``
     - 6.3
     - 6.3
   * - ``beam_*``
     - ``clk``
     - 5.1
     - 5.1
   * - APB inputs and outputs
     - ``pclk``
     - 20
     - 20
   * - ``scan_in``, ``scan_out`` (bits other than 4)
     - ``clk``
     - 40% of the period
     - 40% of the period
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``pclk``
     - 40% of the period
     - 40% of the period
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 0
     -

Minimum delays are 0 ns on every port, and every output is loaded with 20 fF. In shift, every port has 20 ns each way.
``rst_n`` and ``presetn`` have no budget: each is bounded by 11.428 ns (one ``clk`` period, ignoring clock latency) with
no hold check, in every mode.

Clock tree results
~~~~~~~~~~~~~~~~~~

Each slice instance is measured flat from its own clock pin, where the first cells on the slice's clock net stand for
the pin. Insertion is the latest register arrival less the pin's arrival, and skew the spread of the late arrivals over
the slice's registers. Hold buffers are the cells that the hold repair added, as a share of the standard-cell area of
the level or instance.

.. include:: generated/clock_instances.rst

Slice budgets
-------------

Every link between the top and a slice is one cycle from a top register through repeaters to a slice register, or
back, so one ``clk`` cycle less the setup uncertainty is split between the levels. Both sides count from the same mean
arrival, because the tree delivers the same arrival to top and slice registers. One set of budgets serves all four
instances, including ``u_slice3`` at the far end of the south row.

.. include:: generated/slice_budgets.rst

The link registers of the slice sit next to its pins, so the inside share of a link is one buffer, a short wire and
the setup time. The outside share holds the top register's clock-to-output, up to about 4 mm of repeated wire to
``u_slice3`` and the mismatch between the trees. ``rst_n``, ``scan_en`` and ``test_mode`` reach all of the slice's
registers through a tree about five buffers deep across 1.9 mm, so they get most of the cycle inside. The derivation is
in the physical flow notes, section "Slice budgets". The same figures are written with the hand-off as
``bf_slice_budgets.txt``, with the register that stands for the mean arrival.

Resets
------

``rst_n`` and ``presetn`` are active low with asynchronous assertion. Each is released to its domain through a two-flop
synchronizer, which ``test_mode`` bypasses. The minimum assertion is 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
``pclk`` for ``presetn``. After ``rst_n`` is released, traffic can start within 2,200 cycles of
``clk`` while ``presetn`` is high and ``pclk`` runs. What each reset clears is given in the interface specification,
section "Clocks and resets".

Modes
-----

.. list-table:: Modes and their case values
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``pclk``
   * - func
     - 0
     - 0
     - 11.428 ns
     - 40 ns
   * - shift
     - 1
     - 1
     - 50 ns
     - 50 ns

In shift the tester holds ``rst_n`` and ``presetn`` at 1, so no reset release falls near a shift edge. Both modes are
signed off at both levels and delivered as separate constraint files.

Scan
----

The block has 21 full-scan chains on ``scan_in[20:0]`` and ``scan_out[20:0]``, shifted at 50 ns with ``scan_en`` and
``test_mode`` at 1. Bits 0 to 3 are the top's chains on ``clk``, bit 4 its chain on ``pclk``, and bit 5 + 4s + c is
chain c of slice s. Each slice chain passes through one top retiming register on the way in and one on the way out.
These registers sit at the mouths of the channels between the south-row slices, beside the ``clk`` port, and are
clocked by chains of their own at the mean arrival of the top's registers, so that every register on a top port path
is clocked near that mean. Every chain is shifted through on the final netlists by the project's scan shift check.

.. include:: generated/scan_chains.rst

Power
-----

The power figures are sign-off's, on each level's workload (``test=workload``) in func at the typical corner. The top's
total counts each slice instance with the power of the slice's own run. The activity comes from a simulation without
cell delays, so glitch power is left out, and the figures are estimates.

.. include:: generated/power.rst

Estimates
---------

The following figures are estimates, and the chip should treat them as such:

* power, from zero-delay activity on one workload,
* static IR drop, with ideal supplies at the strap ends (top) and over the slice's own supply pins (slice),
* the timing views, which are written by ``write_timing_model`` from the block's final layout and sign-off's
  extraction, and abstract the paths inside the block to arcs at its pins (the slices inside them by their own views),
* clock latencies and budgets at the slow and fast corners only, with 5% derates in place of a variation analysis.

Hand-off files
--------------

``make handoff`` brings the final stages of both levels up to date (``bf_slice-eco``, ``figeac_bf-eco``,
``bf_slice-views``), then writes the views below. It needs sign-off's outputs of both levels (``make signoff``), and
fails when any of them is missing or when a sign-off report was made on other databases than the current ones (each
report records the hash of every file it read). A view is written again only when the content of its inputs or of its
script changes. ``build/handoff/MANIFEST`` lists the SHA-256 of every file. No view is kept in the repository.

.. list-table:: Files in build/handoff
   :header-rows: 1
   :widths: 26 30 14 10 20

   * - File
     - Content
     - Corner
     - Mode
     - Made by
   * - ``bf_slice/bf_slice.gds``
     - the slice's final layout
     -
     -
     - the flow (ECO variant)
   * - ``bf_slice/bf_slice.lef``
     - slice abstract with antenna data, TopMetal1 supply pins
     -
     -
     - the flow's slice views, checked
   * - ``bf_slice/bf_slice_slow.lib``
     - slice timing view
     - slow 1.08 V 125 C
     - func periods, no case values
     - the flow's slice views
   * - ``bf_slice/bf_slice_fast.lib``
     - slice timing view
     - fast 1.32 V -40 C
     - func periods, no case values
     - the flow's slice views
   * - ``bf_slice/bf_slice.v``
     - final netlist, antenna diodes included, physical-only cells left out
     -
     -
     - sign-off's export
   * - ``bf_slice/bf_slice.pg.v``
     - final netlist with supply pins for LVS, fill cells left out
     -
     -
     - ``supply_netlist.tcl``
   * - ``bf_slice/bf_slice_slow.spef``, ``bf_slice_fast.spef``
     - extraction
     - slow (max RC), fast (min RC)
     -
     - sign-off
   * - ``bf_slice/bf_slice_func.sdc``, ``bf_slice_shift.sdc``
     - constraints as signed off, one mode each
     - read at slow
     - func, shift
     - ``constraints.tcl``
   * - ``bf_slice/bf_slice_budgets.txt``
     - port budgets by group against the mean arrival
     -
     - func
     - ``budgets.py``
   * - ``figeac_bf/figeac_bf.gds``
     - the assembled block, slice and SRAM layouts merged in
     -
     -
     - the flow (ECO variant), checked
   * - ``figeac_bf/figeac_bf.lef``
     - abstract of the L with antenna data, TopMetal2 supply pins
     -
     -
     - ``abstract.tcl``
   * - ``figeac_bf/figeac_bf_slow.lib``
     - timing view of the block
     - slow 1.08 V 125 C
     - func
     - ``timing_view.tcl``
   * - ``figeac_bf/figeac_bf_fast.lib``
     - timing view of the block
     - fast 1.32 V -40 C
     - func
     - ``timing_view.tcl``
   * - ``figeac_bf/figeac_bf.v``
     - final netlist, antenna diodes included, physical-only cells left out
     -
     -
     - sign-off's export
   * - ``figeac_bf/figeac_bf.pg.v``
     - final netlist with supply pins for LVS, fill cells left out
     -
     -
     - ``supply_netlist.tcl``
   * - ``figeac_bf/figeac_bf_slow.spef``, ``figeac_bf_fast.spef``
     - extraction of the top, slices as instances
     - slow (max RC), fast (min RC)
     -
     - sign-off
   * - ``figeac_bf/figeac_bf_func.sdc``, ``figeac_bf_shift.sdc``
     - constraints as signed off, one mode each
     - read at slow
     - func, shift
     - ``constraints.tcl``

The scripts are in ``scripts/handoff``. Notes on the views:

* GDS. The flow's final GDS of the top already holds the slice and SRAM layouts. Before the copy,
  ``gds_merged.py`` checks that the top cell is alone, that ``bf_slice`` is placed four times with exactly the shapes and
  cell instances of the slice's own GDS, and that no master placed by the top or the slice is an empty cell.
* Timing views of the top. Each corner is written in an OpenROAD session of its own, because with several corners
  loaded every view gets the slow corner's clock-to-output. The constraints are those of func, read without
  ``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc, and the parasitics are
  sign-off's extraction of that corner. The slices enter by their own views.
* Constraints. Each mode is read on the final layout with the tree built and written back by ``write_sdc``. The
  port delays then name the register nearest the mean clock arrival as their reference pin, which is the same register
  at every corner, and the file needs neither the project's Tcl nor the sign-off helper that computes the reference.
* Netlists with supply pins. Cells whose subcircuit in the kit's CDL holds no device (the fill cells) are left out.
  Decaps and antenna diodes stay, because the chip's LVS extracts their devices.
* SPEF of the top. The slices are instances in it. Their own extraction is the slice's SPEF, read under each instance
  path (``u_slice0`` to ``u_slice3``) for flat timing.
