Closure at the frozen outline
=============================

Layout ``route_8`` was built from commit ``541ac85`` and put through the
ECO stage and ``make signoff RECORD=1`` on commit ``d25a0cb`` (run
``signoff_6``). The verdict is SIGNOFF PASS: 28 checks pass, none is on
the pending list, and the project's own checks (layout targets and pin
order, Vt share, port-register skew at three corners, scan shift through
all 16 chains, the four-state reset simulation and the hand-off views) all
pass. The run wrote ``runs/signoff.csv``.

What changed from route_7
-------------------------

- The macro row is short and centred on the core (run record Static drop
  at the macro row).
- A synchronizer's first stage stays ahead of a flop of its own clock-gate
  branch in its chain, so it never feeds a lockup latch.
- The tree builder keeps its spans to 40 um, and the clk port registers of
  every interface are balanced after the macro taps by moving late leaves
  up their branch, buffering early ones and sizing the cells on the way.
- The ECO stage lies on the path to sign-off. On ``route_8`` it read setup
  +7.2 ps and hold +13.4 ps with the flow's constraints, in which
  ``scan_en`` is free, found no violation and passed the database on
  unchanged.

Report lines
------------

::

  PASS  ir     drop/VDD: 1.7737 % (at most 2.4), 12.4 mV at u_staging_buffer_u_meta_sram_u_macro_clock7353 (161.082, 119.61)
               drop/VSS: 1.6829 % (at most 2.4), 11.8 mV at u_staging_buffer_u_data_sram_2_u_macro_clock7345 (79.218, 119.34)
  PASS  slack  setup/func/SS: 0.032661 ns, u_ingress.aw_head_addr[6]$_DFF_P_/QN to u_ingress.burst_target[0]$_DFF_P_/D
               hold/func/FF: 0.012567 ns, u_egress_system_cache.gen_entry[1].entry_beat[16]$_DFF_P_/QN to ...entry_beat[53]$_DFF_P_/SI
               setup/shift/SS: 0.1602 ns, u_apb_slave.request_index[0]$_DFFE_PP_/QN to u_descriptor_table.readback_limit[35]$_DFF_P_/D
               hold/shift/FF: 0.012567 ns (the same path as in func)
  PASS  clocks port_skew/func/SS/clk: 0.027797 ns (at most 0.05) about the mean; slew/func/TT: 29.691 ps (at most 60)
  SIGNOFF PASS cowlitz_asr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, in ps (register paths, then paths to
output ports):

=====  ======  =======  ======  ============  ===========
mode   corner  setup    hold    output setup  output hold
=====  ======  =======  ======  ============  ===========
func   SS      +32.7    +37.6   +103.9        +108.2
func   TT      +169.1   +21.3   +204.6        +67.3
func   FF      +234.0   +12.6   +260.1        +45.2
shift  SS      +160.2   +38.4   +2666.8       +106.7
shift  TT      +433.0   +24.5   +2765.1       +68.6
shift  FF      +580.9   +12.6   +2817.2       +45.2
=====  ======  =======  ======  ============  ===========

The worst path of each clock group and each interface's port budget, for
both modes at SS and FF, is in the document Timing of sign-off run
signoff_6.

Before and after
----------------

==================================  ====================  ====================
figure                              route_7 (signoff_5)   route_8 (signoff_6)
==================================  ====================  ====================
static drop, VDD                    2.49%                 1.77%
static drop, VSS                    2.04%                 1.68%
workload power at TT                73.3 mW               73.5 mW
setup, worst (func SS)              +32.5 ps              +32.7 ps
hold, worst (FF)                    +7.9 ps               +12.6 ps
clk port-register skew SS/TT/FF     56.5/49.3/46.9 ps     17.2/15.4/15.9 ps
clock-pin slew at TT                45.4 ps               29.7 ps
cell area                           11,170 um²            11,285 um²
SLVT share                          2.6%                  1.3%
==================================  ====================  ====================

The port-register skew of ``route_7`` is the project's clock report as
changed for this run: extracted parasitics, one corner a session, the
midpoint of early and late arrival, and buffers not counted as logic
levels. The earlier report, with placement parasitics and both corners
loaded, had read 33.5 ps.

At 1.25 times the workload's power the project's analysis
(``make ir_map``) gives 15.49 mV (2.21%) on VDD, under the requirement's
3%. The figures rest on the macro's typical-only view and are estimates.

Not checked
-----------

The hold margin at FF (+12.6 ps) is on a scan-input path inside the system
cache's entry buffer. The surviving mutant 28 is listed in the
specification, section Test plan. The timing of the FF Liberty model is not
compared with the netlist by the views check, only its pins.
