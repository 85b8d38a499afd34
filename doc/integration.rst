Nairobi-RRI integration notes
=============================

Nairobi-RRI (``rri_top``) is placed once per compute-die edge of the memory
die, between the eight L2 slices to its north and the D2D controller to its
east. The outline is about 1,000 x 250 um. ``LANES`` is fixed at synthesis,
and every width below is for ``LANES`` = 4. The port list, the protocols and
the register map are in the interface specification.


Placement and pins
------------------

- Slice ports are on the north edge in slice order, each pair above the
  partition that serves it.
- D2D ports are on the east edge, toward the PHY.
- The register ring, ``rr_clk``, ``rr_rst_n`` and the test pins are on the
  west edge.
- ``clk`` and ``rst_n`` are at the north centre.
- The block routes signals up to M7. M8 and M9 over the block carry its power
  mesh, and no chip signal may cross the block on them.

The port budgets that the chip must meet (slice, D2D, register ring and scan)
are in the specification, section Timing budgets.


Clocks and resets
-----------------

``clk`` runs at 1.1 GHz. The block's insertion from its ``clk`` pin to any
flop or SRAM pin is at most 650 ps, which matches the slices and the D2D
controller on the same spine, so the chip should feed all three from that
spine. ``rr_clk`` (100 MHz) is asynchronous to ``clk`` and needs no phase
relation. ``test_clk`` (800 MHz) runs in shift mode only.

``rst_n`` and ``rr_rst_n`` are asynchronous and active low, and may be
asserted at any time, alone or together. Every flop inside resets
synchronously, so ``clk`` must run while ``rst_n`` is low and ``rr_clk`` while
``rr_rst_n`` is low. The minimum lengths and the reset latency are in the
interface specification, section Resets.

At power-up the chip must release ``rst_n`` no earlier than 8 ``rr_clk``
cycles after asserting ``rr_rst_n``, so that the register-ring side of the
settings crossing is reset before the ``clk`` side leaves reset (interface
specification, section Resets).

``rst_n`` alone clears every reply in the block and returns each lane's credit
counter to its full count. Register settings survive it.


D2D receivers
-------------

- Each receiver must be reset by the same ``rst_n`` as the block, so that both
  sides restart with empty buffers and the full credit count. A receiver that
  kept its contents across a block reset would be overrun.
- Each receiver grants 16 credits a lane and must have room for 16 replies a
  lane. It returns one credit per reply it frees, as a one-cycle high bit on
  ``d2dD_credit[L]``, and never more credits than it received replies.
- For full rate it returns each credit in the cycle after the reply was on
  the port. Every further cycle of latency lowers the lane's peak rate, as the
  interface specification, section Credits, states.
- Replies arrive with ``d2dD_valid[L]`` high for one cycle and no ready. The
  receiver must discard anything that arrives while its own reset is in
  effect.


Register ring
-------------

The register ring carries the settings (``RES_COUNT``, ``LANE_ENABLE``) and
the status and BIST results. Its master must wait after ``rr_rst_n`` rises
before sending the first frame, for the time given in the interface
specification, section Resets. Settings written while ``rst_n`` is low are
kept and take effect once ``rst_n`` ends. After ``rst_n`` the slices see
``ready`` low until the settings have crossed into the ``clk`` domain, so a
master that wants non-default settings from the first reply should write them
before releasing ``rst_n``.


Test
----

The tester must obey these rules:

- ``test_mode`` and ``scan_en`` change only while ``clk``, ``rr_clk`` and
  ``test_clk`` are all stopped low. The shift phases rest low when
  ``test_clk`` is stopped low, so no clock root sees an edge when they change.
- ``test_mode`` rises with ``test_clk`` low. The first rising edge of
  ``test_clk`` after that gives the first ``shift_clk0`` pulse.
- ``rst_n`` and ``rr_rst_n`` stay high in shift and capture.
- Scan inputs are held low outside shift. Scan outputs are low whenever
  ``scan_en`` is low.
- There are 32 chains. ``scan_in[8k+j]`` and ``scan_out[8k+j]`` belong to
  phase k and are timed against ``shift_clk``\ k, which the tester sees as
  every fourth ``test_clk`` pulse starting with pulse k + 1.
- Capture is at speed on ``clk`` and ``rr_clk`` with ``test_clk`` stopped.

``mbist_en`` is a quasi-static input with its own synchronizers. It may rise
only while the block holds no reply, for example right after ``rst_n`` and
before any slice traffic, with ``clk`` and ``rr_clk`` running. The slices see
``ready`` low while it is high. The result is read through the register ring,
and ``mbist_en`` low returns the macros to the function.


Power
-----

The block's IR-drop budget starts at the bumps. It allows 3% per rail at 1.25
times the heaviest power of each mode, shared out as 1.8% from the bumps to
the partition pins and 0.6% inside the partitions. The chip must therefore
deliver the nominal supply at the bumps. The supply is fed from package bumps
on one 50 um array with VDD and VSS alternating, which gives 100 sites over
the outline, 50 a rail. At the estimated functional power of 335 mW, scaled
by 1.25, that is about 13 mA per VDD bump on average and about 21 mA over the
partitions (estimate). Shift power is far lower and does not set the grid.


Hand-off views
--------------

The Makefile builds every view from the repository:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Merged layout of the top with the four partitions and the macros.
   * - LEF
     - Outline, pins on their edges and layers, power on M8 and M9, and
       routing blockages up to M7.
   * - Liberty
     - Timing views at SS, TT and FF, each written with one corner loaded.
       They follow the functional constraints with ``scan_en`` free, so the
       scan outputs have clock-to-output arcs; ``test_mode`` and
       ``mbist_en`` are held at their functional values, and the scan inputs
       are held low and carry no check. A view has no logic function, so in
       the other modes the integrator holds what the mode holds.
   * - Netlist
     - Routed Verilog netlists of the top and of ``rri_stop``.
   * - SPEF
     - Parasitics of the top and of each partition.
   * - SDC
     - Constraints by mode (func, shift, capture, bist).

The macro has a typical timing view only, so every timing figure through an
SRAM in these views carries a 10% derate and is an estimate.
