SRAM clock window and pair skew of release 1.0
==============================================

The specification's section Clock tree schedules the seven SRAM clock pins
20 to 40 ps ahead of the register mean at SS, and in the release build
``release-b`` (commit afd14f7) the clock report puts ``u_layer1_buffer1``
18.3 ps ahead. That window was chosen in the plan, not taken from the paths
that the offset moves. These runs derive it from the routed block's SRAM
paths, and report beside the clock report's spread the skew of launch and
capture pairs as the timer sees it, with the derates and CRPR.

Two scripts of this change, on commit 67cdb30, did the work on the build of
``release-b``: ``scripts/sram_window.tcl`` (runs ``window-a`` to
``window-d``) and ``scripts/pair_skew.tcl`` (runs ``skew-a`` to ``skew-c``).
Both time the block as the flow's final report does, from
``flow/6_final.odb`` with the hand-off SPEF of the corner and the project's
constraints (scan enable low in the functional mode, and left free in shift
mode as in the clock report), 5% OCV derates and 10% on the macros. Each corner or mode runs in an openroad session of its own,
two at a time at two threads each. Short sessions in a scratch folder
(``slope-a``, ``slope-b``, ``latency-a``, ``gates-a``, ``probe-a``,
``path-a``, ``pairs-a``, ``nominal-a``) checked the assumptions. All figures rest on the SRAMs'
typical-only fakeram models with the 10% derate, so they are estimates.

How the window is derived
-------------------------

For every SRAM the script takes the worst slack of four kinds of path at SS
and at FF: read data from the macro into the registers (setup and hold),
which are the equalizer's window and lane registers and the tap store's
holding register, and address, write data, write enable and chip enable
into the macro (setup and hold at the macro pins). The offset is the
register mean less the SRAM's clock arrival, without derates, as the clock
report reads it, so it is positive for an early SRAM clock and its
figures match the clock report's.

A clock pin that arrives d ps later loses read setup and input hold and gains
read hold and input setup. Since the tree's cells and wires carry the 5%
derates, the late side moves by 1.05 d and the early side by 0.95 d. The
fakeram models have fixed access, setup and hold times, so the slew at the
clock pin changes none of the four. The SRAM may then arrive later by
min(read setup, input hold) / 1.05 and earlier by min(read hold, input
setup) / 0.95, which gives its range of offsets at that corner. The script
fails when an offset lies outside its own range, when a kind of path has no
path, or when a line of its sessions cannot be read.

To combine the corners, the FF margins are applied to the SS offsets one for
one. A change in the tree moves the FF arrival by no more than the SS
arrival, since the cells are faster at FF and the wires the same, so this
errs on the safe side. The window is the intersection of these ranges over
the seven SRAMs.

Check of the slopes
-------------------

On ``u_layer1_buffer1`` the delay of its clock gate was set to two values
10 ps apart with ``set_assigned_delay``, at SS (``slope-a``) and at FF
(``slope-b``). The four slacks moved by 1.05 and 0.95 times the step, as did
the timer's late and early arrival at the macro's clock pin:

============  ===========  ==========  ============  ===========  ==============  =============
Run           Read setup   Read hold   Input setup   Input hold   Late arrival    Early arrival
============  ===========  ==========  ============  ===========  ==============  =============
slope-a, 60   230.20       282.76      320.25        67.60        247.66          216.68
slope-a, 70   219.70       292.26      329.75        57.10        258.16          226.18
slope-b, 60   433.61       257.77      600.60        -18.54       191.26          167.76
slope-b, 70   423.11       267.27      610.10        -29.04       201.76          177.26
============  ===========  ==========  ============  ===========  ==============  =============

(Figures in ps. At FF a gate delay of 60 ps is already well above the
gate's own, hence the negative input hold there.)

``set_clock_latency`` on the same pin (``latency-a``, SS, 220, 230 and
240 ps) moved all four slacks by exactly 10 ps a step, but it makes the
clock ideal from that pin on, so the paths lose their CRPR credit of 7.8 ps,
and the pin's reported arrival stays at its propagated value. A latency set
this way therefore shows in the slacks but not in the offset.

SRAM paths at SS and FF
-----------------------

From ``window-a``, in ps. The ranges are offsets at that corner.

SS, register mean 258.9 ps:

==============================  ======  ==========  =========  ===========  ==========  ===============
SRAM                            Offset  Read setup  Read hold  Input setup  Input hold  Range
==============================  ======  ==========  =========  ===========  ==========  ===============
``u_layer0_buffer0``            23.7    269.7       292.5      322.5        58.7        -32.2 to 331.5
``u_layer0_buffer1``            34.5    331.9       276.7      335.0        85.9        -47.4 to 325.7
``u_layer0_buffer2``            33.4    268.3       276.4      307.5        95.8        -57.8 to 324.3
``u_layer1_buffer0``            24.2    259.0       290.8      284.9        67.3        -40.0 to 324.1
``u_layer1_buffer1``            18.3    225.3       286.3      323.8        62.7        -41.4 to 319.7
``u_layer1_buffer2``            37.6    232.3       271.9      273.6        104.9       -62.4 to 323.7
``u_tap_store``                 28.0    722.6       135.1      504.3        67.1        -35.9 to 170.1
==============================  ======  ==========  =========  ===========  ==========  ===============

FF, register mean 175.3 ps:

==============================  ======  ==========  =========  ===========  ==========  ===============
SRAM                            Offset  Read setup  Read hold  Input setup  Input hold  Range
==============================  ======  ==========  =========  ===========  ==========  ===============
``u_layer0_buffer0``            20.4    478.7       238.7      573.9        10.9        10.1 to 271.7
``u_layer0_buffer1``            25.8    499.2       227.4      583.0        19.2        7.6 to 265.2
``u_layer0_buffer2``            24.4    470.6       230.4      566.5        25.2        0.4 to 266.9
``u_layer1_buffer0``            20.5    468.7       237.5      552.9        16.2        5.0 to 270.4
``u_layer1_buffer1``            22.7    464.7       229.2      572.1        12.6        10.8 to 264.0
``u_layer1_buffer2``            26.5    454.8       228.9      548.5        28.4        -0.6 to 267.4
``u_tap_store``                 15.8    726.6       152.4      699.5        14.2        2.3 to 176.2
==============================  ======  ==========  =========  ===========  ==========  ===============

The FF setup slacks are printed too, though only hold matters there. Input
hold at FF is the tight margin of every macro, 10.9 to 28.4 ps, and it rests
on the hold buffers that repair put in front of the macro inputs. The read
data paths have at least 135 ps of hold, because the macro's access time of
about 200 ps comes first, and at least 225 ps of setup.

The window
----------

Applying the FF margins to the SS offsets gives each SRAM the range below,
and their intersection is the window::

    window 16.2 to 170.1 ps ahead of the register mean at SS, FF margins included
    latest clock set by u_layer0_buffer1.u_macro input_hold at fast, slack 19.2 ps, layer[0].u_writer.write_address[3]$_SDFF_PP0_/QN to u_layer0_buffer1.u_macro/addr_in[3]
    earliest clock set by u_tap_store.u_memory.u_macro read_hold at slow, slack 135.1 ps, u_tap_store.u_memory.u_macro/rd_out[35] to u_tap_store.history_data[35]$_DFF_P_/D

==============================  ===========  ===================  =============
SRAM                            SS offset    Range, FF included   In the window
==============================  ===========  ===================  =============
``u_layer0_buffer0``            23.7         13.3 to 274.9        yes
``u_layer0_buffer1``            34.5         16.2 to 273.8        yes
``u_layer0_buffer2``            33.4         9.5 to 276.0         yes
``u_layer1_buffer0``            24.2         8.7 to 274.1         yes
``u_layer1_buffer1``            18.3         6.4 to 259.6         yes
``u_layer1_buffer2``            37.6         10.6 to 278.5        yes
``u_tap_store``                 28.0         14.5 to 170.1        yes
==============================  ===========  ===================  =============

The late end of the window is set by hold into the symbol buffers at FF,
and the early end by read hold from the tap store at SS. At each corner
alone, the paths allow -32.2 to 170.1 ps at SS and 10.8 to 176.2 ps at FF
(in FF offsets). Every SRAM of ``release-b`` lies inside its own range at
both corners and inside the window, ``u_layer1_buffer1`` at 18.3 ps by
2.1 ps. So the paths do not call for the specification's 20 ps floor, and
18.3 ps is not a timing risk.

The early end is not the binding one. Since skew counts the SRAM clock
pins, an SRAM clock may lead the latest register by at most 80 ps, which the
script also prints: with the register arrivals of ``release-b`` it allows
-39.7 to 59.6 ps at SS and -53.4 to 60.8 ps at FF. Together with the paths,
the SRAM clocks of this build may therefore lie 16.2 to 59.6 ps ahead of the
register mean at SS. A new build has new hold buffers and a new register
spread, so the script derives both ends again.

The gates in front of the SRAM clocks were left out of the window. Their
enable checks have at least 178.3 ps of setup slack at SS and 64.6 ps of
hold slack at FF (``gates-a``), so a gate moved to another tree net within
the window would not be limited by them.

Pair skew
---------

``skew-a`` ran ``report_clock_skew -setup`` and ``-hold`` at SS in both
modes with the constraints' derates and CRPR enabled, and the spread of
arrivals over every sink without derates, as the clock report reads it:

======  ========  ======  =======  ==========  ===========================================================
Mode    Clock     Check   Skew     Difference  Pair
======  ========  ======  =======  ==========  ===========================================================
func    core_clk  setup   133.8    103.8       ``u_core_reset_sync.second_stage`` to the clock gate of
                                               ``u_layer1_buffer1``
func    core_clk  hold    -104.4   -44.7       ``u_tap_store`` macro to ``u_tap_store.history_data[35]``
func    reg_clk   setup   57.4     27.4        ``u_bridge.csr_rdata[3]`` to ``u_bridge.u_acknowledge_sync``
func    reg_clk   hold    -54.8    -27.8       ``u_register_reset_sync`` to ``u_bridge.csr_rdata[7]``
shift   core_clk  setup   129.4    99.4        ``u_egress.beat_ready`` to the clock gate of
                                               ``u_layer1_buffer1``
shift   core_clk  hold    -104.4   -44.7       ``u_tap_store`` macro to ``u_tap_store.history_data[35]``
======  ========  ======  =======  ==========  ===========================================================

The skew is the timer's: launch latency less capture latency, less the CRPR
credit, plus the clock uncertainty (30 ps setup, 8 ps hold). The difference
column leaves out the uncertainty and takes the CRPR credit as the check
does. The spread of core_clk arrivals is 60.7 ps in both modes (11,583 sinks
in the functional mode, 11,665 in shift mode, 218.6 to 279.3 ps), the clock
report's figure.

Three things stand out. The worst setup pair ends at a clock gate's enable,
whose clock pin sits about 160 ps into the tree, above the registers it feeds,
and the clock report does not count gates as sinks. The worst hold pair is
the tap store's read path, whose clock is early by design. And the timer
subtracts the CRPR credit from the hold skew as it does from the setup skew,
which makes a negative hold skew larger, although the hold check counts the
credit in the path's favour (report of an earlier session on the same build,
``probe-a``)::

    208.97 source latency u_tap_store.u_memory.u_macro/clk ^
   -279.49 target latency u_tap_store.history_data[35]$_DFF_P_/CLK ^
     -8.00 clock uncertainty
    -25.84 CRPR
   -104.36 hold skew

The path report of the same pair (``path-a``) gives ``-25.84 clock
reconvergence pessimism`` on the required time, to the path's benefit, so
its skew as the check counts it is -44.7 ps without the uncertainty. The timer also picks
its worst hold pair with the credit in the wrong direction, so the hold
figure is that pair's and not proven the worst. Without derates
(``nominal-a``) the worst hold pair becomes two ordinary registers
(``u_registers.core_reset_seen`` to ``layer[0].u_correlator.tone_symbol[0]``)
at 60.6 ps with the credit taken as the check does and without the
uncertainty, against the spread of 60.7 ps.

Ordinary register pairs, read from the worst path of every endpoint with
gates and macros left out (``pairs-a``), reach 101.6 ps of setup skew with
the derates, 71.6 ps without the uncertainty. With the derates, a pair's
skew carries 5% of each branch's latency below the common point on either
side, so even a perfectly balanced tree would show a pair skew, which we
estimate at 15 to 25 ps at SS.

Which figure the skew limit applies to
--------------------------------------

The limit of 80 ps should be judged on the spread of core_clk arrivals over
every sink at each corner, without derates, as the clock report measures it
(60.7 ps at SS). The requirement pairs the limit with the insertion delay
from the corner pin, and both describe the tree as built. The timer's pair
skew adds the 5% derates, the clock uncertainty and the CRPR credit, which
sign-off already applies to the setup and hold check of every path, so a
limit on it would count the same variation twice. It also covers only pairs
that share a path, and here its worst pairs are intended offsets (a clock
gate above its registers and the early tap store clock), whose paths have
positive slack. The spread counts every sink, the SRAM clock pins included
as the specification asks, and it bounds the nominal skew of any pair. The
pair skew stays in the reports as information on how much of each path's
slack the clock takes.

Failing inputs
--------------

Each script was run on bad inputs and failed with a nonzero exit:

========  ==========================================================  ================================================
Run       Bad input                                                   Printed
========  ==========================================================  ================================================
window-b  the clock gate of ``u_layer1_buffer1`` set to 150 ps with   ``FAIL  u_layer1_buffer1.u_macro at slow:
          ``set_assigned_delay`` in a scratch copy of the             -67.0 ps, range -41.4 to 320.6`` and at fast
          constraints (about 85 ps later at SS)                       -96.9 ps against 10.8 to 264.5
window-c  a build folder without the FF SPEF                          ``FAIL  the session at fast failed``, its log
                                                                      ``no .../handoff/ussela_pnt_FF.spef``
window-d  a false path to every input of the tap store                ``FAIL  no input_setup path of
                                                                      u_tap_store.u_memory.u_macro at slow``, and
                                                                      the same for hold and at fast
skew-b    a skew report with one line of an unknown layout, from a    ``cannot read '12.00 latency of an unknown
          scratch copy of the constraints                             kind' in the setup skew report``
skew-c    a build folder without the SS SPEF                          ``FAIL  the session of func mode failed``, and
                                                                      of shift mode
========  ==========================================================  ================================================

On ``release-b`` both passed: ``window-a`` printed a pass line for each
SRAM at each corner, and ``skew-a`` the table above.

Commands and wall times
-----------------------

Both scripts take the build folder from the environment, the folder that
holds ``flow/6_final.odb`` and ``handoff/``, and start their sessions with
the ``openroad`` found on the path. From the checkout:

::

    WINDOW_BUILD=build WINDOW_REPORT=build/flow/reports/sram_window.txt openroad -no_init -no_splash -exit scripts/sram_window.tcl
    SKEW_BUILD=build SKEW_REPORT=build/flow/reports/pair_skew.txt openroad -no_init -no_splash -exit scripts/pair_skew.tcl

Their session logs go to ``build/flow/logs`` unless ``WINDOW_LOGS`` or
``SKEW_LOGS`` names another folder. Each script uses four threads in all.
``window-a`` took 61 s and ``skew-a`` 59 s. The failing runs took 53 to 64 s,
except ``skew-c`` (0.3 s), whose sessions stopped at the missing file.

Not checked
-----------

- The typical corner, and the window in shift mode. Shift mode has the same
  SRAM paths but other case analysis on the reset and clock muxes.
- How far a real change in the tree moves the FF arrival against the SS
  arrival. The window assumes it moves no further, which was argued, not
  measured.
- The SRAM models. The fakeram views have one access, setup and hold time at
  every corner and no slew dependence, so the slopes of 1.05 and 0.95 hold
  exactly for them and the margins are estimates.
- A parse failure of ``sram_window.tcl``. Its reading of the session lines
  was not fed a bad line, only the three inputs above.
- The worst hold pair with the CRPR credit taken as the check does. The
  timer's choice of pair was not redone.
- ``report_clock_skew -clocks`` stops with ``can't read "clks": no such
  variable`` in this OpenROAD build, so the script reports every clock. A
  second call of ``report_clock_skew`` after the derates or CRPR changed
  printed stale latencies and then crashed the session (signal 11), so the
  script reads the skew before it lifts the derates for the spread.
- ``set_disable_timing`` on the gates' enable checks and on the macros did
  not change ``report_clock_skew``, so register pairs were read from path
  ends instead (``pairs-a``), which covers the worst path of each endpoint,
  not every pair.
