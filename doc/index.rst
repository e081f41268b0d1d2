Oise-MPR
========

Oise-MPR is the multiplanar reslicing engine of the ultrasound SoC. It samples a plane through a
volume held in DRAM as overlapping 8x8x8 bricks, interpolates each sample trilinearly, averages or
takes the maximum along the plane's normal, and streams the pixels to the display pipeline. Four
copies of one hardened partition do the sampling, and a top level holds the command decoder, the
brick fetch and staging, and the output merge. It is built in the ASAP7 PDK for a 1.2 GHz core
clock (releases 2.x) and was built for 1.06 GHz in releases 1.x. Release 2.1 adds a parity-protected
derivative of the same RTL.

- `Oise-MPR specification <spec.rst>`_ describes the design, its arithmetic, pipelines, protocol,
  clocks, floorplan, power grid and targets.
- `Oise-MPR interface <interface.rst>`_ specifies the ports, packets, registers and streams of
  the top and of a partition, and the outcome wherever requests meet.
- `Oise-MPR integration notes <integration.rst>`_ are for the SoC team: clocks, resets, port
  budgets, test, power and the hand-off views.
- `Oise-MPR power and IR drop <power.rst>`_ gives the workloads, the peak loads and the IR sum
  over both levels in both modes, with their results and drop maps.
- `Crosstalk estimate <crosstalk.rst>`_ derives the wire rule that guards long wires against their
  neighbours and the check that holds each routed net's coupling glitch to the receivers' margin, and
  describes the repair of the nets over the bound in the ECO stages.
- `Scan chains <scan_chains.rst>`_ describes every chain and stagger group for the test team, and
  `its derivative's counterpart <scan_chains_parity.rst>`_ those of the parity-protected derivative.
- `Oise-MPR verification plan <verification.rst>`_ lists the reference model, the testbench
  runs and their results, the RTL assertions, the sign-off checks and the project's own checks.
- `Design review <design_review.rst>`_ keeps the faults that the reviews and the protocol models
  found in the design, their fixes, and the state of the tests that cover them.
- `Protocol models <protocol_models.rst>`_ describes the model checking of the miss and fill
  protocol.
- `Oise-MPR release notes <release_notes.rst>`_ give, for releases 2.1, 2.0, 1.2, 1.1, 1.0.1 and 1.0, the release commit,
  the changes, what is delivered, the sign-off verdict of each level and the known weaknesses.
