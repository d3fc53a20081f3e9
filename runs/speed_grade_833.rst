=====================================
Release 1.3 RTL at 833 ps (measure_1)
=====================================

Release 1.4 is the 1.2 GHz speed grade (``clk`` at 833 ps). Before any RTL
change, the release 1.3 RTL was built at 833 ps: synthesis against the
833 ps constraints, then the flow of release 1.3 through placement, the
clock tree with its repair, and global route. The run is named
``measure_1``. Paths were listed with ``flow/scripts/path_classes.tcl``
(one line for each endpoint under a slack bound, with its logic depth, the
largest fanout on the path and the path's span in um), at SS in ``func``
and ``shift``, one corner loaded.

Slack taken from release 1.3's routed figures (1,000 ps less 167) had
suggested -135 ps on the descriptor match and -107 ps on ``m_axi_wready``.
Synthesis at 833 ps and the flow's repair did much better than that.

.. list-table::
   :header-rows: 1

   * - stage (measure_1)
     - setup WNS, func
     - TNS
     - setup, shift
     - hold SS / FF
     - other
   * - placement, ideal clocks
     - -73.6 ps (``st_valid``)
     - 
     - no path under +25 ps
     - 
     - SLVT 6.0% of 49,919 cells
   * - global route, built tree
     - -12.5 ps
     - -47.0 ps
     - no path under +40 ps
     - +31.6 / +9.9 ps
     - 73 congested gcells

Classes
=======

Each row is the worst endpoint of a start and end pair at global route,
with the count of such endpoints under +25 ps. Depth counts cells, span is
the summed distance between the path's pins.

.. list-table::
   :header-rows: 1
   :widths: 30 9 7 7 9 38

   * - start and end
     - slack (ps)
     - count
     - depth
     - span (um)
     - class
   * - ``m_axi_awready`` to ``u_egress_memory.u_data_gate`` enable
     - -12.5
     - 1
     - 3
     - 87
     - ready into a port-register clock gate
   * - ``m_axi_awready`` to ``u_egress_memory.u_address_gate`` enable
     - -11.1
     - 1
     - 4
     - 57
     - ready into a port-register clock gate
   * - ``u_egress_stash.read_pointer`` to ``st_data`` registers
     - -10.7
     - 4
     - 10
     - 227
     - FIFO read select across the stash port
   * - ``m_axi_awready`` to ``u_egress_memory.read_pointer``
     - -5.3
     - 2
     - 8
     - 64
     - ready into the FIFO pointer
   * - ``sc_req_ready`` to ``u_egress_system_cache.u_port_gate`` enable
     - +0.3
     - 1
     - 2
     - 98
     - ready into a port-register clock gate
   * - ``u_ingress.pass_count`` to ``u_ingress.beat_bytes``
     - +4.0
     - 1
     - 13
     - 9
     - strobe count, a chain of full adders
   * - ``u_ingress.burst_tile`` to ``u_ingress.u_burst_gate`` enable
     - +4.4
     - 1
     - 19
     - 269
     - hold rules into the match register's clock gate
   * - ``u_egress_stash.st_data`` to ``st_data``
     - +7.1
     - 65
     - 3
     - 109
     - output port register away from its pin
   * - ``u_egress_stash.st_valid`` to ``st_valid``
     - +9.7
     - 1
     - 5
     - 203
     - handshake output gate pulled off its pin by the reset net
   * - ``u_egress_system_cache.sc_req_data`` to ``sc_req_data``
     - +12.8
     - 13
     - 3
     - 84
     - output port register away from its pin
   * - ``cm_ready`` to ``u_fence_release.u_skid_gate`` enable
     - +13.7
     - 1
     - 4
     - 68
     - ready into a port-register clock gate
   * - ``u_fence_release.head_q`` to ``u_fence_release.cm_data``
     - +15.6
     - 1
     - 14
     - 90
     - fence queue head read into the completion port
   * - ``s_axi_wvalid`` to ``u_ingress.g_w_entry[*].u_w_gate`` enable
     - +16.2
     - 2
     - 3
     - 67
     - valid into a skid entry's clock gate
   * - ``s_axi_awvalid`` to ``u_ingress.u_aw_head_gate`` enable
     - +16.6
     - 1
     - 3
     - 66
     - valid into a skid entry's clock gate
   * - ``st_ack_valid``, ``st_credit``, ``s_axi_bready``,
       ``sc_ack_error``, ``st_ack_error`` to their first registers
     - +19.1 to +23.7
     - 5
     - 2 to 8
     - 30 to 117
     - input port to its first register

The descriptor match (``u_descriptor_table`` bases to
``u_ingress.burst_target``) had +27.2 ps over 21 cells, and the tile-table
loop no path under +40 ps. Neither is in the table.

Causes
======

A port-register clock gate is clocked 110 to 190 ps before its registers.
The tree builder puts the delay of a large or spread group of registers
below the gate, so a ready or valid input that reaches the gate's enable
has that much less time than one that reaches a register. At
``u_egress_memory.u_data_gate`` the gate's clock arrives at 235 ps and its
577 registers' at about 410 ps, and ``m_axi_awready`` has 86 ps for the
input buffer, two gates and the wire.

The strobe count's second stage adds eight 4-bit group counts. Synthesis
built it from ``FAx1`` cells, whose sum output takes about 100 ps a stage
at SS, and the chain is eight full adders deep.

The output port registers of the stash and system-cache ports, and the
gate of ``st_valid``, were placed up to 200 um from their pins. Repair
rebuilt some cells of those nets, and the rebuilt cells are outside the
port bands that hold the original ones.

Trials
======

Each trial changed the RTL or the flow at one of the causes above and was
judged at global route, like ``measure_1``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 10 10 10

   * - run
     - change
     - WNS func
     - TNS
     - hold SS / FF
     - overflow
   * - measure_1
     - release 1.3 RTL and flow at 833 ps
     - -12.5
     - -47
     - +31.6 / +9.9
     - 73
   * - trial_p1
     - ``FAx1`` left out of synthesis; the AW skid, match, memory AW and
       completion registers loaded through enables; each wide port
       register's gate split into eight
     - -23.4
     - -450
     - +36.1 / +10.3
     - 75
   * - trial_p2
     - as p1 for ``FAx1`` and the match register; the wide memory and
       system-cache port registers loaded through enables behind a gate
       opened by the FIFO
     - -47.8
     - -47,249
     - +13.9 / +1.4
     - 171
   * - trial_p3
     - ``FAx1`` and the match register as p1; after the tree, a gate with
       under 60 ps on its enable trades places with the buffer below it
     - -21.1
     - -1,948
     - +7.7 / -3.4
     - 69
   * - trial_p4
     - as p3, with the gate moves ahead of the port-register pass and the
       register behind each output held in its port band
     - +18.5
     - 0
     - +34.0 / +14.4
     - 103

The split gates of trial_p1 stayed as early as the single gate, since the
tree builder gives each the same depth of branch below it, and
``m_axi_wready`` then had one more level to reach eight gates. The enables of
trial_p2 put each ready in front of 577 multiplexers (11 cells deep), and
their area crowded the south band. In trial_p3 the gate moves came after
the port-register pass, so the stash port registers ended late and their
outputs failed (-18.3 ps on 493 endpoints), and the output registers still
sat up to 120 um from their pins. Trial_p4 fixed both. Its 27 endpoints
under +25 ps are stash outputs and inputs at +20.5 ps and more.

The gate moves of trial_p4 took 13 gates one buffer lower. The enable of
``u_egress_memory.u_data_gate`` went from -18.6 to -1.4 ps before repair,
and the staging buffer's write-column gates gained 22 to 24 ps. The port bands
grew from the cells on port nets to about 1,250 cells for each wide
interface.

The overflow of every trial (69 to 171 congested gcells) is not yet
addressed here; it is the subject of the next layout change.
