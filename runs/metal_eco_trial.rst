Metal-only ECO trial on release 1.2 (eco-trial-a)
=================================================

The metal-only ECO stage (integration notes, section Metal-only ECOs) was
tried once on a copy of the release build ``release-f``, at commit cc15a1c,
with a change that keeps the logic: a spare buffer put into one net of the
worst setup path at SS. The trial is not released and its connection list
is not kept as a design; the stage, its configuration and this record are.

The change
----------

``make metal_eco_trial`` on ``release-f`` found the worst setup path at SS
(+34.6 ps, from ``out_ready`` to ``u_egress.skid_tones[122]``), took its
longest net, ``net6536`` (driven by ``place6536``, a BUFx3, with 31 loads
over 24.8 um), and chose the nearest free spare buffer,
``spare_band_34_buf_0``, 9.4 um from the path's load. It moved that load and
the ten others nearer the spare than the driver::

    # Spare buffer spare_band_34_buf_0 into net net6536
    net eco_spare_band_34_buf_0
    connect spare_band_34_buf_0/A net6536
    connect spare_band_34_buf_0/Y eco_spare_band_34_buf_0
    connect _078670_/A2 eco_spare_band_34_buf_0
    (ten more loads onto the new net)

``make metal_eco ECO_FROM=<release-f>/build/flow
ECO_CHANGES=build/eco_trial_changes.txt ECO_DIR=build/eco_trial THREADS=4``
then ran the stage, the timing before and after, the GDS and the ECO's
sign-off, 4,982 s in all (the sign-off 2,256 s of it).

Cost
----

The stage's own report::

    connection list build/eco_trial/flow/changes.txt: changes 14, new nets 1, pins moved 13
    cells added 0, moved 0, resized 0, of 665927
    nets routed again 3: eco_spare_band_34_buf_0 net6536 spare_band_34_tie
    detailed route 2523 s, attempts 1, router markers 0

The detailed router walks the whole die even for three nets: 2,523 s on four
threads with a peak of 27 GB. The timing, on extracted parasitics before and
after (the stage's reports):

=================================  ==========  ==========
Figure                             Before      After
=================================  ==========  ==========
Setup WNS, SS                      +34.8 ps    -12.6 ps
Setup through the rewired pins     +34.8 ps    -12.6 ps
Hold WNS, SS / FF                  +18.1 /     +18.2 /
                                   +8.7 ps     +8.8 ps
Hold through the rewired pins, FF  +121.9 ps   +141.7 ps
Cells added, moved, resized        0           0
Nets routed again                  0           3
Router markers                     0           0
=================================  ==========  ==========

The buffer lowered ``place6536``'s delay from 83.1 to 72.9 ps, but a BUFx2
driving eleven loads (13.4 fF) takes 78.4 ps at SS itself, so the moved
loads lost 68 ps and the path ends 12.6 ps short. The specification's reach
table times a spare with one load and bounds only the detour. A fix on a
path with +35 ps has no room for a spare's own delay, as finding Q2 of the
design review says; such a fix needs a stronger spare, fewer loads on it or
a path with more slack.

Sign-off (eco-trial-a)
----------------------

``signoff run eco/ussela_pnt.toml -D eco=build/eco_trial`` read::

    PASS  frozen       5 of 5 items passed, 198 s
    FAIL  slack        35 of 36 items passed, 413 s
            fail setup/func/SS: -0.012872 ns (at least 0), out_ready to u_egress.skid_tones[111]$_DFFE_PP_/D; 11 of 21401 endpoints miss, by 0.06848 ns in all
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -0.012872, recorded as 0.034606 (within 0.02)
    SIGNOFF FAIL ussela_pnt (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

The frozen check passed on all five kept items (base layers, placement,
pins, outline and logic), with figures cells_added, cells_removed, cells_resized and cells_moved 0
and nets_rerouted 24: the three nets of the change and 21 neighbours whose
wires the router rewrote. Every other check but
slack and record passed; record compares the ECO's figures with the block's
recorded ones, so the setup miss fails it too. The ECO therefore keeps every layer below the metal, every
cell and its place, and the logic, and it fails only where its own added
delay exceeds the path's slack.

What failed or went unchecked
-----------------------------

- Setup at SS fails by 12.6 ps on the eleven moved loads, for the cause
  above. The trial was not repeated with a better connection list, since
  its purpose was to try the stage.
- The stage's retry on DRT-1231 did not trigger, and its final comparison of
  every cell with the start never failed, so neither path has been seen to
  work on a bad case in this trial. Its refusals of a bad connection list
  were seen on a scratch database (a logic cell's output, a load onto an
  existing net, an open spare input, two drivers, a misspelt command).
- The trial keeps the logic, so it tried no spare flop, constant one or RTL
  patch. A functional fix is left to the release that makes one.
