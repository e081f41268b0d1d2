Oise-MPR integration notes
==========================

The engine is delivered as one hard block, mpr_top, with its four partitions inside. It sits between
the scan converter and the display pipeline. It takes commands from the SoC on a 64-bit AXI4-Stream,
reads the volume from DRAM through a 256-bit AXI4 read master, and sends pixels to the display
pipeline on a 64-bit AXI4-Stream in the pixel clock. The die is about 225 x 272 um, and its final
size follows from synthesis. The block routes signals on M1 to M7 and its power mesh on M8 and M9,
so you route SoC signals around it, not over it.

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
*Oise-MPR specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - Clock
     - Frequency
     - Use
   * - clk
     - 1.06 GHz
     - core, command stream and AXI read master
   * - pix_clk
     - 600 MHz, asynchronous to clk
     - output stream only
   * - scan_clk_top, scan_clk_p0 to scan_clk_p3
     - 250 MHz, in shift only
     - scan shift of the five stagger groups

The engine's clock insertion, from its clk pin to any flop or SRAM inside it, is at most 595 ps at
SS. The scan converter and the display pipeline close their core-clock interfaces at that same
insertion. You balance the SoC clock tree so that clk arrives at the engine's pin earlier by the
engine's insertion, which the Liberty view gives, and the engine's port registers are then clocked
together with the neighbours' registers. The insertion of pix_clk inside the engine is to be
measured and is also in the Liberty view.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Connection
   * - rst_n
     - the engine's core reset
   * - pix_rst_n
     - the engine's pixel reset, which may come from the display pipeline's reset domain
   * - axi_rst_n
     - the ARESETn of the interconnect port that the engine's read master is attached to

All three are active low and may be asserted and released at any time, because each is synchronized
inside the engine. All flops are reset synchronously, so clk and pix_clk must run while a reset is
low. A low pulse that spans two rising edges of the domain's clock is always taken as a full reset
of that domain, which then stays in reset for a fixed number of its own cycles. The cycles at which
each port stops and resumes are given in *Oise-MPR interface*, section Resets.

Connect axi_rst_n to the interconnect's own reset, not to the engine's. The engine uses it to learn
when the interconnect has forgotten its outstanding reads. A core reset alone then drains reads that
are still in flight, and an interconnect reset alone ends them as error bricks. The frame in flight
then completes with its error flag instead of hanging. Where the SoC always resets the engine and
the interconnect together, tie rst_n and axi_rst_n to one signal.

In test mode the reset synchronizers are bypassed, and the tester drives the reset inputs directly.
The bypass is a kept cell selected by test_mode alone, so tie test_mode low in functional use. A
change of test_mode reaches every synchronous reset by two paths and may pulse it, so change
test_mode only while the clocks are stopped, as section Test requires.

Port budgets
------------

Each budget is the delay outside the engine, counted from the mean clock arrival at the engine's
port registers, because the neighbouring blocks close their interfaces at the same insertion. The
minimum delay outside is 0 ps for all ports. The engine's share is the period less the setup
uncertainty and the outside delay.

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 22 22

   * - Interface
     - Ports
     - Clock
     - Outside delay, max
     - Engine's share
   * - AXI4 read master
     - m_axi_*
     - clk
     - 425 ps
     - 490 ps
   * - Command stream
     - s_cmd_*
     - clk
     - 380 ps
     - 535 ps
   * - Output stream
     - m_out_*
     - pix_clk
     - 830 ps
     - 786 ps

Each port, clocks included, is timed with a BUFx4_ASAP7_75t_R driver and a 5 fF load. Where the
SoC drives a port with a weaker cell or loads it with more, put a buffer at the boundary.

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
assumes that stagger, and shift-mode hold is signed off only for it, so drive the scan clocks
exactly with these phases. Capture uses clk and pix_clk at full speed.

You change test_mode and scan_en only while clk, pix_clk and the five scan clocks are all stopped
low. Each clock tree's root is a multiplexer whose select is test_mode AND scan_en, and two of the
staggered scan clocks are high at any moment, so a change while clocks run makes runt pulses.

Each group has 8 chains, and no chain crosses between groups. The scan flops have only an inverted
output, so each chain inverts at each flop. The chain description handed over with the views gives,
for each chain, its group, clock, phase, ports, length, inversion parity and flop order. The scan
ports' delays are in the shift-mode constraints.

Power
-----

The engine has one supply, VDD, and its ground, VSS. Each rail needs its own bump array over the
block at a 50 um pitch, with VDD and VSS offset by 25 um in x and y, and 16 um pads on the M9
straps. The engine's static IR-drop limit of 3% on each rail is counted from those bumps to its
cells, so the drop of the package and the board comes on top of it. IR maps of the functional and
shift modes are handed over with the views. The peak loads, the sum over both levels and its result
are in *Oise-MPR power and IR drop*. On the routed design the functional VDD sum is 3.23%, over the
limit, and the other rail and the shift mode pass.

Hand-off views
--------------

The project's Makefile builds all views below from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - View
     - Levels
     - Corners or modes
     - Notes
   * - GDS
     - top, partition
     -
     - the top's GDS has the partitions merged in
   * - LEF
     - top, partition
     -
     - outline, pins and blockages
   * - Liberty
     - top, partition
     - SS, TT, FF
     - the partition's view is the timing abstract that the top is signed off with
   * - Netlist
     - top, partition
     -
     - the routed netlist with scan stitched
   * - SPEF
     - top, partition
     - extraction corner
     - the partition's is read under each instance for flat timing
   * - SDC
     - top
     - func, shift, capture
     - one set of constraints for each mode
   * - Chain description
     - top
     - shift
     - as described in the section Test
   * - IR maps
     - top, partition
     - func, shift
     -

What is estimated
-----------------

The SRAMs are the kit's models. Their Liberty is typical only, so each SRAM instance carries a 10%
timing derate at each corner, and each figure that rests on it is an estimate. That covers the
timing of paths into and out of the SRAMs, the power and IR drop, which take the SRAM power from the
same model, and the added staging SRAM power. The kit has no layout for these SRAMs, so the GDS
cannot show their contents. The top is signed off with the partition's Liberty view as an abstract,
and the insertion delay and skew across the hierarchy come from flat timing of both netlists. Any
figure in these notes that is not given as a limit is to be measured.
