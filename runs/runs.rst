Runs
====

Each row is one flow run. Timing is at the slow corner with the flow's own
constraints, ideal clocks before the tree. A record of each run that decided
something follows the table.

==========  =======  =========  ========  ========  =========  ========  =====  ==========
Run         Commit   Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
==========  =======  =========  ========  ========  =========  ========  =====  ==========
trial-a     (none)   placement  -205.3    -173.4
trial-b     81200ed  placement  -194.8    -24.6     +19.6                       28,510
place-c     c8d3b49  placement  +73.8     0.0       +19.2                       28,955
place-f     6901bac  placement  +78.0     0.0       +19.2                       28,891
route-g     dc049bd  global     +17.9     0.0       +5.2 FF    0                29,439
route-h     45b73e2  detailed   +31.7     0.0       +2.6 FF    0         0 (1)  29,755
eco-i       bdf8efa  detailed   +30.9     0.0       +10.0 FF   0         0 (1)
tree-j      (none)   global     +9.2      0.0       +14.9 FF   0
tree-k      (none)   global     +7.5      0.0       +15.0 FF   0
release-a   7208519  tree       (2)
release-b   afd14f7  detailed   +53.5     0.0       +10.0 FF   0         0 (1)  29,768
place-1.1a  dd73ce0  placement  +95.7     0.0       +20.0                       26,666
route-1.1a  dd73ce0  global     +15.9     0.0       +14.8 FF   0
place-1.1b  40e2fe1  placement  +100.8    0.0       +19.5                       26,354
route-1.1b  40e2fe1  global     +19.0     0.0       +15.0 FF   0                (3)
release-c   c61aae4  detailed   +52.8     0.0       +9.4 FF    0         0 (1)  27,113
route-1.1c  (none)   detailed   +48.7     0.0       +9.1 FF    0         0 (1)
eco-1.1d    f740ab6  detailed   +52.9     0.0       +9.8 FF    0         0 (1)
release-d   f740ab6  detailed   +52.9     0.0       +9.8 FF    0         0 (1)  27,114
spare-a     (none)   placement  +103.7    0.0       +19.4                       26,434
spare-b     eba6683  tree       (4)
spare-c     (none)   global     +18.5     0.0       +15.0 FF   0
spare-d     58793d7  placement  +94.5     0.0       +19.1                       26,545
release-e   58793d7  detailed   +35.1     0.0       +10.0 FF   0         0 (1)  27,336
release-f   f9df2f8  detailed   +34.6     0.0       +8.7 FF    0         0 (1)  27,336
release-g   9ecde07  detailed   +34.6     0.0       +8.7 FF    0         0 (1)  27,336
eco-13a     ab55222  metal ECO  +35.9     0.0       +8.8 FF    0         0 (1)  27,336
release-g2  b0d45a2  detailed   +33.7     0.0       +7.2 FF    0         0 (1)
derate-b    982a3e1  detailed   +33.7     0.0       +4.0 FF    (5)
release-h   982a3e1  detailed   +38.4     0.0       +10.0 FF   0         0 (1)  27,289
slew-a      (none)   tree       +38.1     0.0       +5.7 FF
release-i   640682f  tree       (6)
release-j   175a991  tree       (6)
release-k   efee8e9  global     +9.9      0.0       +14.6 FF   0         (7)
release-l   8ab0b04  detailed   +30.6     0.0       +5.9 FF    0         0 (8)  27,284
rebuild-a   e05b45c  detailed   +30.6     0.0       +5.9 FF    0         0 (9)  27,284
==========  =======  =========  ========  ========  =========  ========  =====  ==========

(1) Router markers. Sign-off's own DRC of the GDS is given in the record.

(2) Stopped after the tree stage, whose skew on the new placement was
99.3 ps at SS (run ``tree-n``). The tree trials ``tree-j`` to ``tree-p`` and
their skew figures are in the record of the clock mux and SRAM taps.

(3) Stopped at the start of detailed routing, to leave the memory to the
release build ``release-c``, which builds the same stage inputs from an empty
folder.

(4) Stopped in the tree stage's hold repair with RSZ-3009, because the spare
flops were dont_touch (record Spare cells on release 1.1's netlist).

(5) The routed database of ``release-g2`` (ahead of its ECO stage) timed
with the constraints of 982a3e1, whose SRAM hold checks carry their 10%
derate. ``release-g2``'s row is the same database with its own constraints
(``derate-a``).

(6) Stopped in or after the tree stage, on ``release-h``'s placement; the
tree stages of ``release-i`` ran at 640682f, 1207e8b and 4521096 (record
Clock-tree slew bound in the tree stage).

(7) Detailed routing ended with no router marker. The ECO stage's detailed
route stopped twice with DRT-1231, and its third route ended with 32 markers
(same record), so the final database is not clean.

(8) Router markers of the ECO stage's route, on ``release-k``'s routed
database; the flow's final report. A first start at 4e08ad7 was stopped by
hand in its first ECO route session (record Clock-tree slew bound in the
tree stage).

(9) From an empty folder in a fresh clone; every database from the
floorplan on is byte for byte that of ``release-l``.

Sign-off runs on the routed block, with the slow-corner setup slack and the
worst hold slack of any mode and corner as sign-off reads them:

==============  ========  =============  ==========  ==========  =======================================
Run             Commit    Layout         Setup (ps)  Hold (ps)   Verdict
==============  ========  =============  ==========  ==========  =======================================
signoff-a       38b70ac   route-h        +28.0       -49.7       FAIL: structure, routing, drc, lvs,
                                                                 slack, electrical
signoff-b       bdf8efa   eco-i          +27.1       +10.0       OPEN: mutants (pending)
signoff-c       56af34e   eco-i          +27.1       +10.0       OPEN: mutants (pending), record
                                                                 compared and passed
signoff-d       d0e44e8   release-b      +53.5       +10.0       FAIL: faults, since the scan shift
                                                                 script had no model for two clock
                                                                 gate sizes; 28 other checks passed
release-1.0     0808468   release-b      +53.5       +10.0       PASS, 31 passed (release run)
signoff-e       6208c03   release-c      +52.8       +9.4        PASS, 30 passed, record written; own
                                                                 read-back failed (release 1.1 record)
release-1.1     f788f43   release-c      +52.8       +9.4        PASS, 31 passed (release run)
signoff-f       4744be5   release-d      +52.9       +9.8        PASS, 30 passed, record written; every
                                                                 own script passed (release 1.1 record)
release-1.1d    ac75af1   release-d      +52.9       +9.8        PASS, 31 passed (release run)
signoff-g       ab25756   release-e      +35.1       +10.0       FAIL: clocks, one spare flop's clock
                                                                 pin at 76.2 ps of slew at TT
                                                                 (release 1.2 record)
signoff-h       cc15a1c   release-f      +34.6       +8.7        PASS, 30 passed, record written; every
                                                                 own script passed (release 1.2 record)
release-1.2     f9ba0e3   release-f      +34.6       +8.7        PASS, 31 passed (release run)
eco-trial-a     cc15a1c   ECO on         -12.6       +8.8        FAIL: slack and record; frozen
                          release-f                              passed (Metal-only ECO trial)
signoff-i       584eb40   release-g      +34.6       +8.7        PASS, 31 passed; every own script
                                                                 passed (release 1.2 rebuilt)
signoff-i       584eb40   eco-13a        +35.9       +8.8        PASS, 31 passed, record written;
                                                                 every own script passed (release 1.3)
release-1.3     c3945fd   eco-13a        +35.9       +8.8        PASS, 32 passed (release run)
signoff-j       89b8aa9   release-h      +38.4       +10.0       PASS, 29 passed, record written; every
                                                                 own script passed (release 1.3.1)
release-1.3.1   7bd1d64   release-h      +38.4       +10.0       PASS, 31 passed (release run)
signoff-k       03281a6   release-l      +30.6       +2.8        PASS, 30 passed, record written; every
                                                                 own script passed (release 1.3.2)
release-1.3.2   e05b45c   release-l      +30.6       +2.8        PASS, 31 passed (release run)
signoff-l       e05b45c   rebuild-a      +30.6       +2.8        PASS, 31 passed, record compared; every
                                                                 own script passed (release 1.3.2 rebuilt)
==============  ========  =============  ==========  ==========  =======================================

Records:

- Trial placement, lane count and first timing (``trial-a``, ``trial-b``)
- Placement after pipelining the estimation arithmetic (``place-c`` to ``place-f``)
- Clock tree and global route (``route-g``)
- Detailed route and the first whole sign-off (``route-h``, ``signoff-a``,
  ``eco-i``, ``signoff-b``)
- Clock mux and SRAM taps, and a repeatable build (``tree-j`` to ``tree-p``,
  ``repeat-a`` to ``repeat-c``)
- Mutant survivors (``mutants-a`` to ``mutants-f``)
- Own sign-off checks against planted faults (``faults-a`` to ``faults-c``)
- Hand-off views at three corners and their read-back (``handoff-a``)
- Release 1.0: the block rebuilt from an empty folder (``release-a``,
  ``release-b``, ``signoff-d``, ``release-1.0``)
- Area by unit of release 1.0 (``hier-1.0``)
- Clock window of the SRAMs and the skew basis (``window-a``, ``skew-a``)
- Timing model against the flat block (``tmodel-a`` to ``tmodel-d``)
- Release 1.1, the shared engine built from an empty folder (``release-c``,
  ``signoff-e``, ``release-1.1``, ``route-1.1c``, ``release-d``,
  ``signoff-f``, ``release-1.1d``); the RTL runs ``rtl-1.1a``
  and ``rtl-1.1b`` and the trials ``place-1.1a`` to ``route-1.1b`` are in
  the records Area by unit and Mutant survivors and in this table
- Scan-input hold on estimated and extracted wires (``hold-a``,
  ``eco-1.1d``)
- Spare cells on release 1.1's netlist (``spare-a`` to ``spare-d``)
- Release 1.2, the spare cells built from an empty folder (``release-e``,
  ``signoff-g``, ``release-f``, ``signoff-h``, ``release-1.2``); the bench
  runs ``mutants-12a`` to ``buffers-12b`` are in the record Mutant survivors
- Metal-only ECO trial (``eco-trial-a``)
- Release 1.3, a functional metal-only ECO on release 1.2 (``release-g``,
  ``eco-13a``, ``signoff-i``, ``release-1.3``)
- Release 1.3.1, the SRAMs' hold derate on new base layers
  (``release-g2``, ``derate-a``, ``derate-b``, ``release-h``,
  ``signoff-j``, ``release-1.3.1``)
- Clock-tree slew bound in the tree stage, and release 1.3.2 (``slew-a``,
  ``release-i`` to ``release-l``, ``signoff-k``, ``release-1.3.2``,
  ``rebuild-a``, ``signoff-l``)

