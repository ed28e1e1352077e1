Integration notes
=================

``opb_top`` is placed once in each compute unit, between the register files on its west edge and the matrix cores on
its east edge. Its ports, registers and link rules are in :doc:`interface`; this page covers what chip integration
needs beyond them.

Views
-----

``make`` builds the hand-off views under ``build/``: the GDS, an abstract LEF, a Liberty view for each corner (SS, TT
and FF, each written in an OpenROAD session with only that corner loaded), the netlist, the SPEF for each corner and
the constraints of each mode (``sdc/opb_top/``). The partition's views are built first and used by the top. The README
says which of these the current commit has built and signed off.

Clocks and resets
-----------------

``clk_core`` (943 ps), ``clk_apb`` (10 ns) and ``clk_scan`` (2.5 ns) are independent. ``clk_core`` and ``clk_apb`` are
asynchronous to each other; every path between them is bounded to 0.9 ns. Both resets are asserted asynchronously and
released inside the block through two-flop synchronizers, so they need no timing at the chip level beyond that bound. A
core reset closes every functional handshake at once and the block accepts traffic again 12 core cycles after the
synchronizer releases.

Port timing
-----------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. West ports take inputs at 400 ps and must
capture outputs at 380 ps into the core cycle; east ports 330 ps both ways; APB ports 5 ns on ``clk_apb``; in shift and
capture, ``scan_en`` 1.5 ns and every other port 2.5 ns on its shift phase. ``scan_phase`` is a forwarded copy of shift
phase 0.

Test
----

Scan runs at 100 MHz on each of four phases 2.5 ns apart, which the block divides from ``clk_scan``. The tester holds
the mode pins and follows the clock-stop rules of the Modes section of :doc:`interface` when it changes ``test_mode``,
starts shifting two ``clk_scan`` edges after ``test_mode`` is sampled high, and changes ``scan_en`` between phase 3's
edge and phase 0's edge, one shift cycle before it is to take effect. There are 36 chains: eight for each partition and
four in the top. Partition k's chain ports, ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]``, are on the east edge level
with the channel north of partition k (the foot of the top strip for partition 0); ``scan_en``, the top's chain ports
``scan_in[35:32]`` and ``scan_out[35:32]`` and the test pins are on the north edge. Memory BIST is started and read over APB with ``test_mbist`` high; its results can also be unloaded by
scan with ``test_mbist`` held high.

Power
-----

The block has one supply pair, VDD and VSS, on M9 straps, fed from bumps on a 50 um pitch with VDD and VSS alternating.
Signals use M1 to M7 inside the block.
