Release 1.7
===========

Release 1.7 mends two faults on new layouts of both designs (design review,
W-1 and W-2): a W beat that the block took while its B responses were full
waited inside for ``s_axi_bready``, and no sign-off mode timed a path from
``scan_en``. The ports, pins, outline, the 832 ps grade and every budget are
unchanged. The interface description and the integration notes close
eleven points that a reader had to guess, and correct the reset-path
budget.

Release commit and runs
-----------------------

Release 1.7 is commit ``9758533``, tagged ``release-1.7`` (a local
tag). Commits after it change only the documents and run records. In clean
checkouts beside the locked files:

* ``make signoff RELEASE=1`` on ``9758533`` built both designs from the RTL
  and signed both off with the release bars, every step passing, in
  4,537 s:

  - the base: sign-off run ``signoff_30``, SIGNOFF PASS with 32 checks
    passed (antenna and levels not applicable), frozen 4 of 4 against the
    committed release 1.4 layout, goals 13 of 13, faults 6 of 6, record 21
    of 21; DEF, GDS and hand-off SPEF equal to the working build's (below,
    Layouts);
  - the derivative: sign-off run ``rf64_signoff_10``, SIGNOFF PASS with 32
    checks passed (antenna and levels not applicable), frozen 2 of 2
    (ports and pin order against release 1.4), goals 14 of 14 with the
    outline and the power goal of 115.54 mW, faults 4 of 4, record 21 of
    21; DEF, GDS and hand-off SPEF equal to the working build's.

  Each run's lock check::

      PASS  lock         3 of 3 items passed

  (files: 0 of 12 locked files are missing or changed; pending: 0 pending
  rows are not on the locked list).
* ``.ci/run`` with an empty ``HOME`` (``make ci``) on ``9758533``: the
  base's 14 steps and the derivative's 6 passed, in 1,642 s. The base's
  chain: function 185 s, ``bench_1ns`` 151, ``bench_compare`` 142 (12 of
  12 runs equal in both simulators), ``bench_periods`` 21, edge 123, place
  94, equiv 25, early 719, layout 13, layout tests 18, Vt 0, ``next_start``
  22, model 117, faults 8. The derivative's, beside it: function 193 s,
  wrapper 2, place 79, equiv 25, early 751, layout 15. The release 1.2
  patch's rebuild left CI at this release (section Earlier patches).
* ``.ci/run`` with an empty ``HOME`` on ``b1d1c1d``, which records the
  release runs: 14 of 14 and 6 of 6 again, in 1,482 s.

The locked files: the limits of a third design, ``cowlitz_asr_dense``, are
new in the lock and copied in unchanged; both designs' own limits and the
bench files but its top are unchanged. For this release the bench's top
file was out of the lock, and the locked pending list held two rows: the
response-queue failure until its repair, and ``*`` while both designs were
laid out again. The project's list carried the first row from the commit
that added the failing run (``90ddb1f``) to the repair (``9b6ba0f``), then
the second until both designs passed (``9758533`` removes it).

The working runs on this tree, ``make signoff_design RECORD=1`` for each
design at ``7d2c50c``, gave sign-off runs ``signoff_29`` (base) and
``rf64_signoff_9`` (derivative), each SIGNOFF PASS with 31 checks passed
(antenna, levels and record not applicable), and every project check
passed on both. Their figures are in ``runs/signoff.csv``. The runs that
came before them on this release's layouts, and why none was kept, are in
``runs/runs.csv`` (``so_1_7_timing`` to ``so_1_7_c_rf64``).

Layouts
-------

New layouts on every mask: ``route_23`` (base) and ``rf64_route_6``
(derivative). SHA-256 of the working builds:

===========================  ==================================================================
file                         SHA-256
===========================  ==================================================================
base DEF                     ``8f71ecfca9289d1366b882dfebf32b2deacb6a7bd435077186f57528c24295f0``
base GDS                     ``67078fbded31c2a18ad5c4e29e2617ec0f94fca809f2c924658aebbfcee99328``
base SPEF (SS)               ``d68811164708de0ca7bc00734317d31f2a3e1d9dcc8c74fe589fd88d969240fc``
derivative DEF               ``4139763971dd163060e28da3b89d0926639deb88457f985e962f026053575233``
derivative GDS               ``57e08f94d38ed208001387f4171fe5f6b834de07f338f59387abc1b733fc9ebe``
derivative SPEF (SS)         ``f72392d8f6d49f3dfa29c8adc029dd4d8055c9e40ea65f9edfb6d758874cd034``
===========================  ==================================================================

The release runs' builds gave the same DEF, GDS and hand-off SPEF as the
working builds, and the same figures (window power 109.38 and
114.97 mW).

W-1, W beats behind a full B queue
----------------------------------

Input. ``s_axi_bready`` held low, every target ready and the memory
answering one cycle after a burst's last beat; five one-beat bursts to the
memory, so that the block holds five B responses (one on the B port, four
in its queue); then a four-beat burst whose beats come 20 cycles apart.

Before. ``s_axi_wready`` followed only the two-entry W skid buffer's
occupancy, and a last beat leaves that buffer only while the B queue has a
free entry. The skid buffer therefore took the burst's last beat and kept
it until ``s_axi_bready`` rose: past the limit of 9 cycles to an idle
target, and with the match register, every later AW and, for a tile's last
burst, the tile's completion message behind it.

Test. The last phase of ``test=backpressure`` (seed 3) runs this input,
then a one-beat burst that closes a tile. A monitor in the bench top pairs
every W beat that the block takes with the memory's W handshake and fails
a beat not driven on the memory's port by edge *n* + 9; the scoreboard's
latency probe covers first beats; a tile whose W beats were all taken must
get its message while ``s_axi_bready`` stays low. A tile closed earlier in
the phase, with room in the queue, checks that messages still come. On
the RTL before the repair the run fails with three errors (Verilator,
832 ps): the last beat is not at the memory 10 cycles after its handshake,
the closing tile's message does not come, and that tile's beat reaches the
memory 66 cycles after its handshake, once ``s_axi_bready`` rises. The
scenario was first a thirteenth run, ``test=response_hold``, which the
sign-off's design check refused (twelve runs at most); it moved into the
backpressure run unchanged.

Repair. ``s_axi_wready`` is registered high only while the skid buffer has
a free entry and the beats it would then hold plus the queued responses
number at most four (``rtl/asr_ingress.sv``). A beat's response is queued
only when it leaves the buffer, and any beat in it may be a last beat, so
the sum never exceeds four and a last beat at the head always finds a free
entry. With ``s_axi_bready`` high the queue drains a response a cycle, the
sum stays at two, and one beat a cycle holds. The derivative's patch does
not touch the ingress, so both designs take the change. After it the run
passes in both simulators with the same handshake cycles
(``make bench_compare``), and the idle-latency figure stays 5 cycles.

W-2, ``scan_en`` timing
-----------------------

Before. Both sign-off modes held ``scan_en`` by case analysis, 0 in
``func`` and 1 in ``shift``, so no path from it was timed: not to a scan
flop's SE pin, not to a clock gate's test enable, not through its buffer
tree. The timing ECO left ``scan_en`` and ``test_mode`` out of its setup
repair with the reason that sign-off timed them in ``shift``, and the
release 1.6 record said the same; both were false (the 1.6 record now
carries a correction).

Repair. ``shift`` mode holds only ``test_mode`` at 1. ``scan_en`` is
free, with an input delay of 40% of the 5 ns period (2.0 ns) against the
mean clock arrival of ``clk`` and of ``pclk``, so that setup and hold at
every SE and test-enable pin are timed against the pin's own clock, and
one bound, ``set_max_delay`` of one shift period from the port, which also
covers its paths to the other clock's pins; its hold across clocks is cut
with every ``clk``/``pclk`` crossing's. With ``scan_en`` free the scan
flops' functional inputs are live in ``shift``, so the sign-off
configurations list the reset ports (reset) and the functional inputs
(static, held by the tester) as crossings of ``shift`` mode. No ``func``
constraint and no other exception changed.

Steps to that form, each on sign-off runs of this release's first layouts:

===========================================  ==========================================================
form                                         result
===========================================  ==========================================================
false paths between the clocks, named        sign-off's crossing check: a crossing must keep a bound;
``-through [get_ports scan_en]``             exceptions: both match no path (a port is no
                                             through-point)
bounds of one shift period between the       the sign-off's timer crashed (signal 11 in its exception
clocks, ``-through [get_nets scan_en]``      matching, ``shift`` at SS)
the same bounds through the input pins on    slack and crossing bounds passed; exceptions: both match
``scan_en``'s net                            no path; the project's views check: the shift models
                                             read scan-input setup 77.3 ps (base) and 130.7 ps
                                             (derivative) above the netlist, since a model leaves
                                             out exceptions given with ``-through`` or ``-to``
one bound from the port with                 the base's shift model still 98.8 ps above the netlist
``-ignore_clock_latency``
one bound from the port, latencies counted,  views within 10 ps; see the runs above
as the functional inputs have in ``shift``
===========================================  ==========================================================

The form kept, on the layouts of this release (``make scan_enable_timing``
on the sign-off runs' parasitics, worst over SS, TT and FF):

=================================  =====================  =====================
figure                             base, ``signoff_29``   derivative, ``rf64_signoff_9``
=================================  =====================  =====================
scan-enable pins timed             18,870 of 18,870       18,880 of 18,880
setup at the scan-enable pins      +2,357.0 ps (SS)       +2,287.8 ps (SS)
hold at the scan-enable pins       +25.8 ps (FF)          +20.9 ps (FF)
test-enable pins timed             469 of 469             519 of 519
setup at the test-enable pins      +2,332.1 ps (SS)       +2,319.8 ps (SS)
hold at the test-enable pins       +85.2 ps (FF)          +78.8 ps (FF)
=================================  =====================  =====================

The spare flops' 110 (derivative 120) enable pins are tied low and were
left out; the script failed on them in its first run, as it must on pins
without a timed path. ``shift`` mode's worst setup is now +122.5 ps (base)
and +114.3 ps (derivative), on ``clk``/``pclk`` crossings under their
832 ps bound, which ``shift`` mode did not reach while ``scan_en`` was
held at 1 (release 1.6: +136.8 and +151.7 ps).

The ECO keeps ``scan_en`` and ``test_mode`` out of its setup repair at the
``clk`` period, now with the true reason (sign-off times ``scan_en`` only
at the shift period and ``test_mode`` not at all), and repairs their hold
with the rest.

Timing ECO
----------

On the first layouts the ECO, repairing to +27 ps, ended at +27.2 ps on the
base in its own view, where a sign-off timing run read +24.7 ps on the
memory data gate's copy ``u_icg_clone_5``, whose enable comes from
``m_axi_awready``. The same path script on the same layout and sign-off
parasitics read +26.5 ps in the router's timer and +24.7 ps in the
sign-off's: the port budgets' reference, a register clock pin near the
mean clock arrival, lay 1.8 ps later in the sign-off's timer (867.4 against
865.6 ps at SS); another 0.7 ps was the ECO's view after its repairs. The
sign-off's copy of the Liberty drops the state conditions on the clock
gates' arcs; doing the same moved nothing. The ECO target rose to +30 ps.

At +30 ps the ECO delayed the memory data gate and ten of its copies, whose
registers include the ``m_axi_w*`` port registers, and the project's clock
check failed at 31.1 ps for the ``clk`` port registers at SS
(``m_axi_wstrb[59]`` at 362.4 ps). The tree step itself had left them
34.4 ps apart (``u_egress_memory.read_pointer[1]`` at 315.8 ps on an early
leaf, ``make tree_skew``). Refusing gate delays that widen the window kept
it at 26.1 ps but left the ECO at +25.9 ps with ten ends under +30. The
kept form delays the gates, then raises each leaf whose port registers
start more than 28 ps before the latest, with the fastest buffer that
brings them within 28 ps without passing the latest: 14 leaves on the
base, eight of them the stash's; none on the derivative, whose ECO
delayed no gate.

=====================================  ==========================  ==========================
ECO, own view (``eco.txt``)            base                        derivative
=====================================  ==========================  ==========================
before                                 +16.2 ps, 24 ends < +30     +20.5 ps, 8 ends < +30
round 1                                +15.4 ps, hold +11.0 ps     +20.5 ps, hold +11.9 ps
round 2                                +30.0 ps, hold +12.3 ps     +34.1 ps, hold +12.6 ps
sign-off setup / hold at SS / FF       +28.3 / +12.8 ps            +33.7 / +12.6 ps
=====================================  ==========================  ==========================

Figures
-------

Release 1.6 from ``signoff_27`` and ``rf64_signoff_7``, release 1.7 from
``signoff_29`` and ``rf64_signoff_9``:

=========================================  ===================  ===================  ===================  ===================
figure                                     base 1.6             base 1.7             derivative 1.6       derivative 1.7
=========================================  ===================  ===================  ===================  ===================
setup at SS, ``func``                      +31.6 ps             +28.3 ps             +29.3 ps             +33.7 ps
setup at SS, ``shift``                     +136.8 ps            +122.5 ps            +151.7 ps            +114.3 ps
hold SS / TT / FF, ``func``                +36.9 / 20.5 / 12.1  +13.9 / 13.6 / 12.8  +35.6 / 21.4 / 12.5  +31.1 / 20.7 / 12.6
hold SS / TT / FF, ``shift``               +36.9 / 23.4 / 13.8  +13.9 / 13.6 / 12.9  +36.9 / 23.4 / 12.5  +21.6 / 20.7 / 12.6
tile-table loop at SS                      -                    -                    +50.7 ps             +73.0 ps
port-register skew SS / TT / FF            24.0 / 17.8 / 15.1   28.6 / 21.0 / 17.1   27.6 / 22.8 / 20.5   16.0 / 15.0 / 15.7
clock-pin slew at TT                       33.3 ps              57.3 ps              32.6 ps              34.7 ps
window power                               110.043 mW           109.379 mW           115.226 mW           114.975 mW
drop VDD / VSS                             1.91 / 1.80%         1.91 / 1.79%         2.15 / 1.59%         2.14 / 1.50%
drop at 1.25 times                         2.39 / 2.25%         2.39 / 2.24%         2.68 / 1.98%         2.68 / 1.87%
congested gcells at global route           2                    1                    2                    0
SLVT share                                 2.4%                 4.4%                 7.3%                 7.1%
lockup latches                             440                  436                  441                  438
chains within their mean                   0.93%                0.93%                0.98%                0.98%
spares, farthest logic cell                18.1 um              18.2 um              16.5 um              16.3 um
memories written and read a cycle          1.000                1.000                1.000                1.000
gate-level runs                            24 of 24             24 of 24             24 of 24             24 of 24
mutants (sign-off)                         29 of 30             29 of 30             29 of 30             29 of 30
=========================================  ===================  ===================  ===================  ===================

The base's hold at SS is +13.9 ps (release 1.6: +36.9 ps), on
``scan_in[8]`` into the chain head
``u_egress_memory.gen_entry[3].entry_beat[1]``, whose clock arrives
53 ps after the port's reference pin; the first layout of this release,
before the ECO's leaf step, already read +11.6 ps there.
Its clock-pin slew rose to 57.3 ps at the memory address gate's
registers, which that gate drives directly and whose clock pin the ECO
delays. Power at TT in the window: base macros 81.616, clock 6.026,
sequential 11.198, combinational 10.539, leakage 1.632 mW; derivative
banks 81.420, clock 7.017, sequential 11.244, combinational 15.293,
leakage 3.206 mW. The derivative draws 1.051 times the base, under its
goal of 115.54 mW (1.05 times ``signoff_27``), which this release left as
it was. The worst drop points are the base's ``u_data_sram_6`` clock
buffer (VDD) and ``u_data_sram_4`` clock buffer (VSS), and the
derivative's bank 0 of ``u_data_sram_0`` (VDD) and an ingress clock leaf
in the south-west core (VSS), from ``make ir_drop`` and ``make ir_map`` on
the sign-off runs' power; the maps are ``doc/ir_map.png`` and
``doc/ir_map_rf64.png``. Equivalence is proved and coverage is 100% of
lines and branches in both; the views are rebuilt with every model within
4.0 ps (LEF unchanged in both); the frozen outline, ports, pins and pin
order hold (base 4 of 4, derivative 2 of 2).

Interface and integration notes
-------------------------------

Documents only. The interface description now gives: same-cycle
acknowledgments and credits; that acknowledgments, credits and B
responses must not wait for a completion message (also in the integration
notes, beside the ``rst_n`` rule); when the B of a held burst is queued;
the memory AW's latest cycle counted from ``m_axi_wvalid``; the credit
figures counted by edges; that one beat a cycle holds only while no hold
rule binds; that error accesses complete without wait states; that at most
three AWs are taken ahead of their W beats (also in the specification's
Hold rules); which acknowledgment and credit inputs a core reset ignores;
which STATUS read first returns bit 0 set after a core reset; and that a
reset acts only on its own clock's edges (also in the integration notes).
The integration notes' reset-path budget is corrected: the period is the constraints' 832 ps, the block's part comes from
``make reset_paths`` on ``signoff_29`` and ``rf64_signoff_9`` (at most
132.7 ps, the derivative's ``rst_n`` at SS, with the first stage's setup
time and the 30 ps uncertainty), and the chip's part is bounded to 690 ps,
under the 699.3 ps left (the notes gave 833 ps, ``route_12``'s shares and
900 ps for the chip, which overran the period).

Earlier patches
---------------

The release 1.2 metal-only patch (``make metal_eco``, and ``make
release_1_2_checks`` for its cone, change and mask checks with their
scripts' unit tests) serves no later layout, so ``make ci`` no longer
rebuilds it; it ran last in CI at ``fe265af`` (release 1.6). The committed
release 1.4 start stays in CI, since the base's frozen comparison reads it.
The derivative's committed layout starts of releases 1.5 to 1.6
(``eco/rf64_release_*``) are not read by any build step; no start of
release 1.7 is committed.

Not done or not checked
-----------------------

* The tree step left the base's ``clk`` port registers 34.4 ps apart at SS;
  only the ECO's leaf step brings them within 30 ps (28.6 ps).
* The base's clock-pin slew is 57.3 ps at TT against 60 ps.
* The derivative draws 1.051 times the base, over the ratio that set its
  goal, and under the goal's 115.54 mW.
* One congested gcell remains at the base's global route; none was worked
  on in this release.
* The whole-run power of the new layouts was not measured, and DRC ran on
  65 of 325 (base) and 76 of 378 (derivative) windows.
* The W-ready repair is tested by one directed phase and by the random and
  backpressure traffic of every run; no formal proof of the response-queue
  bound was made.
* The limits of the area-recovery derivative ``cowlitz_asr_dense`` are
  copied in; the work of this release did not include that design, so it
  has no configuration, layout or sign-off.
