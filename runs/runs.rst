Runs
====

Each row is one flow run. Timing is at the slow corner with the flow's own
constraints, ideal clocks before the tree. A record of each run that decided
something follows the table.

===========  ========  =========  ========  ========  =========  ========  =====  ===========
Run          Commit    Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area (um2)
===========  ========  =========  ========  ========  =========  ========  =====  ===========
trial-a      (none)    placement  -205.3    -173.4                                 
trial-b      81200ed   placement  -194.8    -24.6     +19.6                         28,510
place-c      c8d3b49   placement  +73.8     0.0       +19.2                         28,955
place-f      6901bac   placement  +78.0     0.0       +19.2                         28,891
route-g      dc049bd   global     +17.9     0.0       +5.2 FF   0                   29,439
===========  ========  =========  ========  ========  =========  ========  =====  ===========

Records:

- Trial placement, lane count and first timing (``trial-a``, ``trial-b``)
- Placement after pipelining the estimation arithmetic (``place-c`` to ``place-f``)
- Clock tree and global route (``route-g``)
