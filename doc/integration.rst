Oise-MPR integration notes
==========================

The engine is delivered as one hard block, mpr_top, with its four partitions inside. It sits between
the scan converter and the display pipeline. It takes commands from the SoC on a 64-bit AXI4-Stream,
reads the volume from DRAM through a 256-bit AXI4 read master, and sends pixels to the display
pipeline on a 64-bit AXI4-Stream in the pixel clock. The die is 248.886 x 281.88 um. The block routes
signals on M1 to M7 and its power mesh on M8 and M9, and its LEF blocks every layer that it uses over
the whole die, so you route SoC signals around it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Ports
     - Die edge
   * - AXI4 read master (m_axi_*), axi_rst_n
     - north
   * - command stream (s_cmd_*)
     - west
   * - output stream (m_out_*), pix_clk, pix_rst_n
     - east
   * - clk, rst_n
     - south, at the centre
   * - test ports
     - south

The ports and their behaviour are specified in *Oise-MPR interface*, and the design in
*Oise-MPR specification*. The engine comes in two speed grades with one outline and one set of
ports: 1.06 GHz (releases 1.x) and 1.2 GHz (releases 2.x). Release 2.1 adds the parity-protected
derivative, mprp_top with mprp_part inside, whose differences are in the section The parity-protected
derivative below. The figures below are release 2.1.1's, from its release run (*Oise-MPR release
notes*, section Release 2.1.1), unless a table names another release. The top carries the scan lockup
latches.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 34

   * - Clock port
     - Frequency
     - Modes
     - Reaches
   * - clk
     - 1.205 GHz (830 ps) in releases 2.x, 1.06 GHz (943 ps) in releases 1.x
     - func, capture
     - every flop and SRAM but the pixel side of the output FIFO
   * - pix_clk
     - 600 MHz (1666 ps), asynchronous to clk
     - func, capture
     - the pixel side of the output FIFO and the output register
   * - scan_clk_top
     - 250 MHz, rising at 0 ns
     - shift
     - stagger group 0, every flop of the top
   * - scan_clk_p0 to scan_clk_p3
     - 250 MHz, rising at 0.8, 1.6, 2.4 and 3.2 ns
     - shift
     - stagger groups 1 to 4, the flops of u_part0 to u_part3

The scan converter and the display pipeline close their core-clock interfaces at an insertion of at
most 595 ps from the engine's clk pin to any flop or SRAM inside it, at SS. You balance the SoC tree
so that clk reaches the engine's pin earlier than the neighbours' registers by the engine's own
insertion. The engine's port registers are then clocked together with the neighbours' registers. The
Liberty views carry the insertion to the top's own registers as the clock tree path of clk and
pix_clk, which the SoC's tree builder reads.

The table gives the insertion measured by flat timing of both routed netlists with their SPEF
(``make flat-timing``). The mean arrival at the top's flops is from the top's final stage report.

.. list-table::
   :header-rows: 1
   :widths: 36 10 13 13 14 14

   * - Figure
     - Limit
     - mpr_top, SS
     - mpr_top, FF
     - mprp_top, SS
     - mprp_top, FF
   * - clk insertion, to the latest flop or SRAM
     - 595 ps
     - 499.5 ps
     - 308.2 ps
     - 520.9 ps
     - 325.2 ps
   * - clk skew over all flop and SRAM clock pins
     - 100 ps
     - 84.0 ps
     - 58.7 ps
     - 81.6 ps
     - 53.6 ps
   * - clk insertion inside a partition, from its clk pin
     - 350 ps
     - 288.1 ps
     - 154.8 ps
     - 305.8 ps
     - 173.1 ps
   * - mean clk arrival at the top's flops
     -
     - 470.6 ps
     - 288.5 ps
     - 483.8 ps
     - 299.1 ps
   * - pix_clk insertion, to the latest flop
     -
     - 472.7 ps
     - 260.9 ps
     - 484.8 ps
     - 265.3 ps

These figures are release 2.1.1's: mpr_top is top final stage c97207bb5d77 over partition final stage
56aedfaa6821, and mprp_top top final stage d74613e8360f over partition final stage 163f47639944. Release 2.1's were 504.7, 64.2, 287.7, 478.5 and 458.2 ps for
mpr_top at SS, and 533.6, 90.8, 304.3, 485.3 and 490.1 ps for mprp_top.

Port budgets
------------

Each budget is the delay outside the engine, counted from the mean clock arrival at the engine's
registers, because the neighbouring blocks close their interfaces at the same insertion. The
minimum delay outside is 0 ps for every port. The engine's share is the period less the setup
uncertainty and the outside delay. In the hand-off constraints of each mode, a budget whose clock
reaches flops of the top names the flop clock pin nearest that mean arrival as its reference pin.

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 14 11 11

   * - Interface
     - Ports
     - Modes
     - Clock
     - Outside, max
     - Engine's share
   * - AXI4 read master
     - m_axi_*
     - func, capture
     - clk
     - 425 ps
     - 380 ps
   * - Command stream
     - s_cmd_*
     - func, capture
     - clk
     - 380 ps
     - 425 ps
   * - Output stream
     - m_out_*
     - func, capture
     - pix_clk
     - 830 ps
     - 786 ps
   * - Scan, core chains and partitions
     - scan_in_top[6:0], scan_out_top[6:0], scan_in_p0 to p3, scan_out_p0 to p3
     - func, capture
     - clk
     - 166 ps
     - 639 ps
   * - Scan, pixel chain
     - scan_in_top[7], scan_out_top[7]
     - func, capture
     - pix_clk
     - 333.2 ps
     - 1283 ps
   * - AXI4, command and output stream
     - m_axi_*, s_cmd_*, m_out_*
     - shift
     - scan_clk_top
     - 425, 380 and 830 ps
     - at least 3050 ps
   * - Scan, group 0
     - scan_in_top, scan_out_top
     - shift
     - scan_clk_top
     - 800 ps
     - 3080 ps
   * - Scan, groups 1 to 4
     - scan_in_pK, scan_out_pK
     - shift
     - scan_clk_pK
     - 800 ps
     - 3080 ps

Each port, clocks included, is timed with a BUFx4_ASAP7_75t_R driver and a 5 fF load. Where the
SoC drives a port with a weaker cell or loads it with more, put a buffer at the boundary. The reset
inputs have no clock budget. Each must reach its synchronizer, and in test mode every register,
within one core period of its change (830 ps in releases 2.x).

Interfaces
----------

The read master issues only AR requests and takes only R beats. It has 5-bit IDs with up to 32
reads outstanding, one on each ID, and it accepts R beats of different IDs interleaved. It has no
ARLOCK, ARCACHE, ARPROT, ARQOS or ARREGION outputs, so set those at the interconnect port as the
SoC's memory map requires. Each read is a 512-byte aligned burst of 16 beats of 32 bytes, so none
crosses a 4 KB boundary.

The command stream has tdata, tvalid, tready and tlast, with all bytes of tdata valid. The output
stream adds a 2-bit tuser, which marks the first beat of a frame and the last beat of a frame that
saw an error. The display pipeline must take a frame that ends early: after a reset the next frame
starts with a beat that carries tuser[0], and the frame that was cut by the reset does not send its
last beat.

The host may set KEEP in STAGING_CTRL (address 0x17) to let a frame keep the bricks that earlier
frames staged, which saves their DRAM reads while the volume does not change. The engine cannot see a
change of the volume in DRAM, so the host software must keep the rule of *Oise-MPR interface*,
section Frames, which says when the contents may change. With KEEP at its reset value of 0 every
frame reads the volume afresh.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Reset
     - Clock
     - Resets
     - Ports while in reset
   * - rst_n
     - clk
     - the core, and each partition 3 edges after the top's core logic
     - s_cmd_tready and m_axi_rready low. An offered AR request or output beat stays offered until
       it is taken, and no new one follows.
   * - pix_rst_n
     - pix_clk
     - the pixel side of the output FIFO and the output register
     - m_out_tvalid low, and an offered beat is dropped
   * - axi_rst_n
     - clk
     - the AR register, the state of the read IDs and the R data path
     - m_axi_arvalid low from the fall of axi_rst_n, withdrawing an offered request, and
       m_axi_rready low

All three are active low and may be asserted and released at any time, because each is synchronized
inside the engine in its own clock. All flops are reset synchronously, so clk and pix_clk must run
while a reset is low. A low pulse of at least two periods of the domain's clock is always taken as a
full reset of that domain, which then stays in reset for 16 of its own cycles after the synchronized
input rises. Hold axi_rst_n low for at least two periods of clk. A shorter pulse can reset the
interconnect and still be missed by the engine's synchronizer, and the reads that the interconnect
then drops never end. m_axi_arvalid falls with axi_rst_n through a gate, so the path from the
axi_rst_n pin to the m_axi_arvalid pin is combinational, and the engine's reset constraints bound it
at one period of clk. Every port is taken low within 4 edges of its clock after the reset input
falls and is free again within 21 edges after it rises. The edges at each port are given in
*Oise-MPR interface*, section Resets.

At power-up you start clk and pix_clk and hold all three resets low for at least two periods of
each clock. Later, each domain may be reset alone. A core reset alone drains the reads that are
still in flight, and an interconnect reset alone ends them as error bricks, so the frame in flight
completes with its error flag instead of hanging. Connect axi_rst_n to the interconnect's own reset,
not to the engine's. Where the SoC always resets the engine and the interconnect together, tie
rst_n and axi_rst_n to one signal.

m_out_tvalid falls only at the 3rd or 4th edge of pix_clk after pix_rst_n falls. A display
pipeline that shares pix_rst_n and leaves its own reset sooner can therefore take a beat of the cut
frame, without tuser[0]. Such a pipeline must discard the beats that it receives after its own reset
up to the first beat with tuser[0].

In test mode the reset synchronizers are bypassed, and the tester drives the reset inputs directly.
The bypass is a kept cell selected by test_mode alone, so tie test_mode low in functional use. A
change of test_mode reaches every synchronous reset by two paths and may pulse it, so change
test_mode, scan_en and the resets only while the clocks are stopped.

Test
----

All test ports are on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Use
   * - test_mode
     - 1 in shift and capture, 0 in functional mode
   * - scan_en
     - 1 in shift, 0 in capture and functional mode
   * - scan_clk_top
     - shift clock of group 0, rising at 0 ns
   * - scan_clk_p0 to scan_clk_p3
     - shift clocks of groups 1 to 4, rising at 0.8, 1.6, 2.4 and 3.2 ns
   * - scan_in_top, scan_out_top
     - the 8 chains of group 0, the top
   * - scan_in_p0 to scan_in_p3, scan_out_p0 to scan_out_p3
     - the 8 chains of each partition

Shift runs at 250 MHz with the groups phased 800 ps apart. The package's shift-current budget
assumes that stagger, and shift-mode hold is signed off only for it, so drive the scan clocks with
these phases. Capture uses clk and pix_clk at full speed. You change test_mode and scan_en only
while clk, pix_clk and the five scan clocks are all stopped low. Each clock tree's root is a
multiplexer whose select is test_mode AND scan_en, and two of the staggered scan clocks are high at
any moment, so a change while clocks run makes runt pulses.

Each group has 8 chains, and no chain crosses between groups. The scan flops have only an inverted
output, so each chain inverts at each flop. *Scan chains* gives each group's clock and phase, each
chain's ports, length, inversion parity and lockup latch, the order of steps for shift and capture,
and the shift power assumption. The flop order of every chain is handed over as a table with the
views.

Scan port timing
~~~~~~~~~~~~~~~~

The top's own scan ports are timed against the mean arrival of scan_clk_top at the top's flops, as
in the table of port budgets.

Each partition scan input passes at the top through a lockup latch, u_scan_lockupK.g_bit[i].u_latch
(DLLx1_ASAP7_75t_R) for scan_in_pK[i]. The latch is clocked from partition K's clock branch beside
the partition's clock pin and is transparent while that clock is low. The tester's bit must
therefore be settled at the latch, which closes on the rising edge of scan_clk_pK at the branch,
202 to 217 ps after the edge at the pin at SS and 128 to 140 ps at FF. The latch passes a new bit on
only when it opens again, half a shift period after that edge, so the partition's first flop has
about 1.9 ns of hold and the chain keeps its length at the ports.

In shift the lockups are the only registers of scan_clk_pK at the top, so the budget of scan_in_pK
counts from the clock's arrival at the lockups. The worst hold of the whole shift mode in the top's
sign-off is +5.0 ps at FF. In the functional and capture modes the lockups take the tester's idle
scan ports on clk, well before the core flops' mean arrival, and are listed as registers clocked apart
from that mean. The idle ports borrow through the transparent latches, so the top's setup figure in
these modes reads 0 ps at the latch inputs. At SS the borrowed time is at most 807.8 ps and is checked
on at the partition scan inputs, where 192.5 ps remain. Apart from the lockups the top's flop and SRAM
inputs keep 39.5 ps and the partition pins 97.8 ps, as ``make flat-timing`` prints with the partition
views.

Power
-----

The engine has one supply, VDD, and its ground, VSS. Each rail has its own array of 25 bumps at a
50 um pitch, and each bump is a 16 um pad fed at every M9 strap of its rail that runs under it. The
arrays are placed about the die centre and offset from each other by 25 um in x and y.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Rail
     - Bumps
     - Pad centres from the die's lower left corner
   * - VDD
     - 5 x 5
     - x = 11.9 + 50i um, y = 28.4 + 50j um, for i and j from 0 to 4
   * - VSS
     - 5 x 5
     - x = 36.9 + 50i um, y = 53.4 + 50j um, for i and j from 0 to 4

The static IR-drop limit is 3% on each rail at 1.25 times each mode's peak load, counted from those
bumps to the cells, so the drop of the package and the board comes on top of it. The limit is shared
between the levels, whose drops add. The peak loads and the sum are described in *Oise-MPR power
and IR drop*.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 15 15

   * - Level
     - Share of the 3%
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
   * - top, bumps to partition pins
     - 2.5%
     - 1.791%
     - 1.693%
     - 0.532%
     - 0.593%
   * - partition, pins to cells
     - 0.5%
     - 0.386%
     - 0.360%
     - 0.104%
     - 0.111%
   * - sum
     - 3%
     - 2.177%
     - 2.053%
     - 0.636%
     - 0.704%

These figures are from ``make ir-sum`` in release 2.1.1's release run, for mpr_top. With each
partition's current placed at its own pins (``make ir-located``) the sums are 2.405% on VDD and
2.555% on VSS in the functional mode, and 0.672% and 0.685% in shift. The derivative's are in its
section below.

Hand-off views
--------------

``make views`` builds every view below from a clean checkout into build/views/base, copying each from
the stage folders of one build, and ``make ENGINE=parity views`` builds the parity-protected derivative's
into build/views/parity, with the modules mprp_part and mprp_top. In release 2.1.1 these are partition
final stage 56aedfaa6821 and top final stage c97207bb5d77 for the base engine, and 163f47639944 and
d74613e8360f for the derivative, the 1.2 GHz grade's views. The IR maps are the pictures in *Oise-MPR power and IR drop*.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 16 24

   * - File
     - Level
     - Corner
     - Mode
     - Content
   * - mpr_top/mpr_top.gds
     - top
     -
     -
     - layout with the partitions' GDS merged in
   * - mpr_top/mpr_top.lef
     - top
     -
     -
     - outline, pins and blockages
   * - mpr_top/mpr_top.v
     - top
     -
     -
     - routed netlist with scan stitched, partitions as instances of mpr_part
   * - mpr_top/mpr_top.spef
     - top
     - extraction
     -
     - parasitics of the top's own nets
   * - mpr_top/mpr_top_slow.lib
     - top
     - SS, 0.63 V, 100 C
     - func
     - timing model of the engine
   * - mpr_top/mpr_top_typical.lib
     - top
     - TT, 0.70 V, 25 C
     - func
     - timing model of the engine
   * - mpr_top/mpr_top_fast.lib
     - top
     - FF, 0.77 V, 0 C
     - func
     - timing model of the engine
   * - mpr_top/mpr_top_func.sdc, mpr_top_shift.sdc, mpr_top_capture.sdc
     - top
     -
     - one each
     - constraints with the reference pins written out
   * - mpr_part/mpr_part.gds, .lef, .v, .spef
     - partition
     -
     -
     - layout, abstract, routed netlist and parasitics of one copy
   * - mpr_part/mpr_part_slow.lib, _typical.lib, _fast.lib
     - partition
     - SS, TT, FF
     - func
     - hand-off timing abstract that the top is signed off with
   * - mpr_part/mpr_part_func.sdc, _shift.sdc, _capture.sdc
     - partition
     -
     - one each
     - constraints of the partition alone
   * - scan_chains/top_flop_order.csv, part_flop_order.csv
     - top, partition
     -
     - shift
     - flop order of every chain, as described in *Scan chains*
   * - scan_chains/top_chains.txt, part_chains.txt
     - top, partition
     -
     - shift
     - group, clock, phase, ports, length and parity of every chain
   * - scan_chains/top_flop_order.txt, part_flop_order.txt
     - top, partition
     -
     - shift
     - the flop order as text, as the scan shift simulation reads it

Each Liberty view is written in a session with one corner, from the constraints of the functional
mode without port drivers, because the SoC drives the ports. The derates stay in that session. The
timer applies them to the model's setup and hold checks, which hold the block's own paths behind each
input, and not to its delay arcs. The top's model reads the partitions as macros with their hand-off
model of the same corner. The partition's SPEF is read under each partition instance for flat timing.

You derate a view as follows:

- Derate its delay arcs (clock to output and the clock tree paths) as those of your own cells, with
  5% early and late (``set_timing_derate -cell_delay``).
- Do not derate its setup and hold checks (``-cell_check``). They carry the block's derates, and the
  partition's also carry the margins below.
- Drive its clock pin from your tree only. A driving cell on that pin counts into every arc.

Partition timing abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is signed off with the partition's hand-off Liberty view in place of each partition. The
view lumps each input's wire to its first buffer inside the partition into the pin's capacitance. The
top's last buffer then drives a smaller load than the routed wire, and the data reads up to about
8 ps later at the partition's flop than flat timing gives. That is pessimistic for setup and
optimistic for hold. Every hold check of the view therefore carries 9 ps and every setup check 1 ps
(``VIEW_HOLD_MARGIN`` and ``VIEW_SETUP_MARGIN`` in flow/part_backend.mk), so the view is never more
optimistic than the netlist that it stands for.

``make abstract-timing`` holds the view to that. It times the routed top in func, shift and capture
at SS, TT and FF, once with the view and once flat over the partition netlist with its SPEF, and
compares the worst setup and hold slack of the paths through each of the 1,540 partition pins, scan
pins included. It fails where the view is more than 1 ps more optimistic than flat timing, where a
pin has a path in one reading only, or where the two readings differ in sign. Both readings count
each partition's scan ports from the same register: in shift the lockups' clock pin, from which the
top's sign-off counts them, and in func and capture the top register that the reading with the view
picks. ``make abstract-timing-case`` shows it refusing a view with the arcs of one pin removed, the
slow view as release 1.0 wrote it, and a corner that was not timed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 36 34

   * - Pins
     - Check
     - View minus flat
     - Smallest flat slack
   * - inputs
     - setup
     - -10.0 to -0.8 ps
     - 90.2 ps
   * - inputs
     - hold
     - -9.2 to -0.9 ps
     - 61.4 ps
   * - outputs
     - setup
     - -1.1 to -0.1 ps
     - 101.7 ps
   * - outputs
     - hold
     - -0.2 to +0.4 ps
     - 43.8 ps

A positive figure is optimism. The most optimistic slack is +0.4 ps of hold at
u_part1/miss_brick[15], and the most pessimistic -10.0 ps of setup at u_part1/fill_data[54]. The scan
pins lie between -9.1 and +0.2 ps. The view of release 1.0 was written without derates or margins and
was up to 18.9 ps (setup) and 25.9 ps (hold) more optimistic at the inputs.

With the view in place, scan_clk_pK reaches no edge-triggered register at the top, only the lockup
latches, and the layout tool's mean clock arrival counts edge-triggered registers only. The
constraints then count scan_in_pK from the clock edge at the port, and the session read a shift hold
of about -112 ps at the lockup inputs. Over the partition netlist they counted from the partition's
flops, about 436 ps later at SS. Counted from the lockups' clock pin in both, the hold at the lockup
inputs is +74.9 ps at SS and +22.4 ps at FF in both readings.

From release 1.1 the top's placement, clock tree and repair stages read the partition's hand-off
views, the same LEF and Liberty files that its sign-off reads. Release 1.0.1's top was built from
layout views written as release 1.0 wrote them (runs/partition-view.rst), and tag v1.0.1 still builds
it from its own commit.

Spare cells
-----------

Both levels carry spare cells for a later functional fix that changes metal only. They are placed in
clusters of ten, and each cluster takes two neighbouring rows with a tie cell in each:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Cells
   * - first
     - SDFHx1, NAND2x1, NOR2x1, INVx2, BUFx4, TIELOx1
   * - second
     - SDFHx1, AOI21x1, OAI21x1, XOR2x1, XNOR2x1, TIELOx1

All spare cells are RVT. The cluster count is set by SPARE_CELLS in each level's placement settings,
at about 1% of the level's routed cells.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Clusters
     - Spare cells
     - Tie cells
   * - mpr_part
     - 25
     - 250, 50 of them flops
     - 50
   * - mpr_top
     - 36
     - 360, 72 of them flops
     - 72

The clusters are placed on a grid over the core. A grid point must lie on a row and at least 5 um
from every macro and placement blockage, so no cluster is placed in a bank channel of the partition
or in a channel between the partitions at the top. In the partition the clusters lie east of the
banks and in the strips north and south of them. At the top they lie in the spine beside the staging
SRAMs and north and south of them. Each cluster is placed before detailed placement, which then
legalizes the other cells around it.

The inputs of a spare cell are tied low by the tie cell of its row, the clock, scan input and scan
enable of the flops included, and its outputs are left unconnected. The cells and their tie nets are
fixed and marked dont_touch, so the clock tree, repair and routing leave them as placed. The spare
flops are on no scan chain and no clock reaches them, so the timing reports, the insertion and skew
figures and the chain description leave them out.

Each instance is named spare_CLUSTER_CELL_ROW (spare_12_nand2_a, for example), its tie cell
spare_12_tielo_a and its tie net spare_12_tie_a. The cell reports list them apart as spare and
spare_tie, and give the total without them as in_use. The cell targets, the threshold mix and the
cell growth record count the design without them.

To use a spare cell in a fix, you take a cluster near the logic that changes, disconnect the inputs
of the cells that you need from their tie net, and connect those inputs and the outputs to the nets
of the fix. Only the changed nets are then routed again. A spare flop also needs its CLK on a nearby
leaf of the clk tree, with the added load checked against the leaf's slew. Its SE must go to scan_en and
its SI into a chain, or the flop is not tested by scan. The cell placement and the layers below M1 stay as they are,
so the sign-off configuration of such a fix keeps placement and base_layers in its [frozen] table.

Spare cells in release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's metal-only ECO took 31 of release 1.1's top spare cells (*Oise-MPR release notes*,
release 1.2). Releases 2.0 and 2.1 are new layouts, so every spare cell of every level of both engines
is free: 250 spare cells with 50 ties in each partition and 360 with 72 ties at the top.

The parity-protected derivative
-------------------------------

The derivative is delivered as the hard block mprp_top, with four copies of mprp_part inside. It has
every port of mpr_top, with the same names, edges, clocks and budgets, and adds five outputs in clk for
the SoC's fault collector. Its behaviour, PARITY_CTRL and what parity does not cover are in *Oise-MPR
interface*, section Parity-protected derivative. The figures are release 2.1.1's, from its release
run (top final stage d74613e8360f, partition final stage 163f47639944).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - mpr_top
     - mprp_top
   * - Die
     - 248.886 x 281.88 um, 70,156 um2
     - 258.228 x 289.440 um, 74,741.5 um2
   * - Partition die
     - 90.612 x 135.0 um, 12,232.6 um2
     - 93.204 x 138.78 um, 12,934.9 um2
   * - Added outputs
     -
     - err_bank[3:0], err_staging on the west edge, right after the command stream (s_cmd_tvalid),
       at y = 147.724 to 148.108 um, on M4 and M6
   * - Their budget
     -
     - clk, 380 ps outside at most, 0 ps at least, as the command stream; engine's share 425 ps
   * - clk to err_* in the Liberty view at SS, first load and slew of the table
     -
     - 581.5 to 655.9 ps (s_cmd_tready: 643.4 ps)
   * - Power with the partitions, func, all-hit, shift
     - 186.43, 160.58, 61.41 mW
     - 195.15, 168.49, 64.00 mW
   * - Leakage at TT, partition and the top's own cells
     - 1.06 and 0.32 mW
     - 1.05 and 0.61 mW
   * - IR sum func VDD, VSS (limit 3%)
     - 2.177%, 2.053%
     - 1.815%, 1.762%
   * - IR sum shift VDD, VSS
     - 0.636%, 0.704%
     - 0.602%, 0.582%
   * - IR sum with each partition's current at its own pins, func VDD, VSS
     - 2.405%, 2.555%
     - 2.054%, 1.815%

.. image:: images/mprp_part_final.png
.. image:: images/mprp_top_final.png

The pictures show the derivative's routed partition and top from the release run, with the parity
SRAMs across the strip from the staging SRAMs in the spine.

The clock figures are in the table of the section Clocks. The derivative's bumps keep the same 50 um
pitch over its larger die, at the points that signoff/mprp_top.bumps.toml lists. ``make ENGINE=parity
views`` builds its hand-off views into build/views/parity, with the same files as the base engine's,
named mprp_part and mprp_top, and ``make ENGINE=parity scan-chains`` writes its own chain description.
The sign-off's own worst VDD drop at the derivative top is 1.134%, at u_part0's supply pins, where
release 2.1's was a spine buffer at 1.950%. With the M5 strap pairs half a pitch on, the derivative's
functional VDD sum is 1.815% (release 2.1: 2.838%).

What is estimated
-----------------

The SRAMs are the kit's models. Their Liberty is typical only, so each SRAM instance carries a 10%
timing derate at each corner, and each figure that rests on it is an estimate. That covers the
timing of paths into and out of the SRAMs, the insertion and skew above, which count SRAM clock
pins, the power and IR drop, which take the SRAM power from the same model, and the added staging
SRAM power. The kit has no layout for these SRAMs, so the GDS cannot show their contents. The
engine's Liberty views rest on the partition's hand-off views and carry their margins. They were not
compared with flat timing, since that needs the SoC around them.
