rri_top trial placement (top-01, top-02)
========================================

The first placement of the top, with the four partitions by the abstract and
slow Liberty view of the placed ``rri_stop``.

The outline is 963.36 x 240.84 um (4.0:1). The partitions stand in a row in R0
with 5.18 um channels, so ring pins meet straight across. The egress and the
two overflow queues (five macros each, in rows centred on their direction's
band of stop 3 ``ring_out`` pins) take the east end. The power grid is an
M8/M9 mesh on a 50 um bump array with the rails alternating, landing on the
partitions' M6 pins through M7.

Run top-01 met setup in func, capture and bist (+21.3 ps) and missed shift by
125.3 ps, on the 17 ``rr_out`` ports only::

    Startpoint: u_stop3 (clocked by shift_clk3)
    Endpoint: rr_out_data[6] (output port clocked by shift_clk3)
      u_stop3/rr_out_data[6]            150.4   3900.4
      ... ten BUFx6f repeaters over about 570 um ...
      rr_out_data[6] (out)                        4348.3
      output external delay          -4500.0     4223.0
                                                  -125.3   slack (VIOLATED)

The register ring left the block from stop 3 at the east end, while its port
is on the west edge. In shift the ring port budget (4.5 ns of a 5 ns phase)
leaves under 0.5 ns for that wire. The RTL was changed at the cause: ``rr_in``
now lands on an input register in the west strip and ``rr_out`` leaves from
the top node, which now closes the ring after stop 3 (ring latency 6
``rr_clk`` cycles, in the interface specification). The same run also showed
that synthesis had merged the clock muxes of partition k and top group k,
which share their inputs, so the netlist had 4 clock roots instead of 13; each
``clock_mux`` instance is now kept.

======================  ==============  ==============
figure                  top-01          top-02
======================  ==============  ==============
placed cells            41,507          40,962
cell area               5,458 um2       5,438 um2
core utilization        62.6%           62.6%
setup WNS func          +21.3 ps        +60.1 ps
setup WNS shift         -125.3 ps       +252.5 ps
hold WNS (ideal)        +23.8 ps        +19.8 ps
======================  ==============  ==============

Not run: global route, clock tree, IR drop (M8 and M9 have no resistance in the
platform; sign-off takes its own).

.. image:: pictures/rri_top_place.png
