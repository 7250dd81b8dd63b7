Clock mux and SRAM taps, and a repeatable build
================================================

Runs ``tree-j`` to ``tree-m`` rebuilt the tree stage from the placement of
``eco-i`` (the placed database of commit 07bc535) to bring the register
port's flops into line in shift mode and the SRAM clocks into the
specification's window; runs ``tree-n`` to ``tree-p`` did the same on the
placement of the canonical netlist. Runs ``repeat-a`` to ``repeat-c`` built
the same commit more than once to find why one synthesis had come out
different. All figures
below are at SS unless a corner is named, on placement estimates after the
tree stage's repair and shift-mode hold repair (``5_cts.odb``), measured by
the project's clock report.

Cause
-----

On the routed block of ``eco-i`` the register port's 82 flops arrived at
320 to 339 ps in shift mode against a register mean of 266 ps (extracted
SS parasitics). The tree stage had hung the mux's ``core_clk`` input on the
tree net whose buffer output came nearest a target, measured at the buffer's
own output, before the wire to the mux and its load were counted. Read again
at the mux pin, the same tap gave the port flops 67 ps late on placement
estimates and 70 ps late once extracted: the estimates ran about 40 ps later
than the extraction in absolute terms, but the offsets against the register
mean agreed. The SRAM offsets agreed the same way, within 5 ps (25.0 against
25.5 ps, -9.2 against -12.8 ps for the tap store, and so on).

Trials
------

The tree stage now connects each candidate tap, estimates again and reads
the arrivals at the sinks. The trials differed in where a tap may stand and
how it is trimmed.

======  ==========================================  ============  ============  ==============
Run     Taps                                        Skew func     Skew shift    SRAM offsets
======  ==========================================  ============  ============  ==============
tree-j  any tree net, pad buffers at the pin        81.8 ps       81.8 ps       4.7 to 31.0 ps
tree-k  any tree net behind a pad at the tree       73.1 ps       87.5 ps       19.8 to 30.2 ps
        buffer, gate sizes
tree-l  any tree net, gate sizes, pads at the gate  87.3 ps       87.3 ps       18.6 to 38.2 ps
tree-m  SRAMs: leaf or the net above, gate sizes,   71.7 ps       71.7 ps       18.2 to 33.4 ps
        pads at the gate; mux: the feed ahead of
        the root, delay buffers at the mux
======  ==========================================  ============  ============  ==============

What each showed:

- ``tree-j``: the mux hung directly on a net two levels below the root came
  16 ps early, but its long wire and the SRAM gates' wires on the same nets
  slowed the registers below them.
- ``tree-k``: a pad buffer at the tree buffer spares the tree net the wire,
  and functional skew came back to 73.1 ps, but the pads drove 90 to 146 ps
  of slew into the gates' and the mux's clock pins at SS (global-route
  estimates). The mux, far from the upper tree, came 34 ps late.
- ``tree-l``: with the tree buffers driving the wires, three taps on the net
  below the root (the mux, the tap store's gate and one buffer's gate) made
  the registers under it up to 43 ps late (``u_registers.read_data`` at
  359 ps), and skew rose to 87.3 ps.
- ``tree-m``: the mux takes ``core_clk`` from the feed net ahead of the
  root, close to the mux, through six BUFx2 at the mux, and the port flops'
  mean came 6.9 ps after the register mean. The SRAM gates stay at most one
  level above their leaf. Skew 71.7 ps at SS, 65.3 ps at TT and 63.9 ps at
  FF in the functional mode; shift mode 71.7, 65.3 and 70.4 ps; insertion
  347.7 ps at SS on estimates. Shift-mode hold after the stage's own repair,
  now with scan enable free: +16.7 ps at SS and +10.2 ps at FF. The tap
  store's gate reached 19.4 ps at best from its net (ICGx8DC), below the
  window's 20 ps on estimates.

``tree-m`` is what the tree stage of commit 2a2edf1 does.

The placement of the canonical netlist
--------------------------------------

The first build of commit 7208519 from an empty folder (``release-a``) was
stopped after its tree: on the new placement the same tree stage gave 99.3 ps
of skew at SS (``tree-n``). The tree builder had left the four nets above
the gates' leaf buffers with 14 to 16 leaf buffers each, at 65 to 82 ps of
slew, and the leaf buffers below them took up to 98 ps, so the gated
registers alone spread from 266.5 to 346.3 ps while the ungated ones lay at
247.0 to 297.2 ps. Two trials on that placement, stopped once every tap was
in place, before repair (shift mode, so every sink counts):

======  ==================================  =============  =============  ==============
Run     Change                              Skew SS        Skew FF        SRAM offsets
======  ==================================  =============  =============  ==============
tree-n  none (commit 7208519)               99.3 ps        79.9 ps        9.7 to 27.9 ps
tree-o  eight gates a leaf buffer (tree     67.3 ps        58.4 ps        8.7 to 35.7 ps
        builder's macro clustering)
tree-p  tree buffers with more than eight   70.2 ps        62.3 ps        21.0 to 34.8 ps
        buffer loads split in groups of
        eight
======  ==================================  =============  =============  ==============

(``tree-n`` in the functional mode, after repair.) ``tree-p`` kept every
SRAM clock inside the window and is the tree stage of commit 5211153, which
the release build ``release-b`` runs.

A repeatable build
------------------

Two syntheses of one commit at eight threads (``repeat-a``) gave netlists of
the same size whose lines, sorted, were identical; 23,310 lines differed in
place. All of them belong to the 5,828 buffers that Yosys inserts last for
direct connections between nets (``insbuf``): it names them in the order of
the module's connection list, which differed between the two runs, so the
same buffers came out under other names and in another order, and
placement follows the netlist's order. ``flow/canonical_netlist.py`` now
sorts those buffers by their nets and gives them their numbers in that
order. The three netlists (two new, one stored) then had one checksum, and
two builds at three threads (``repeat-b``) gave identical floorplan, grid,
scan and placed databases. A third build at eight threads (``repeat-c``) and
the build ``release-a``, also at eight threads, gave the same placed
database, checksum for checksum, as the two at three threads. The netlist
itself carries the checkout's path in its source attributes, so netlists
from two folders differ in those comments only.
