.. ============================================================================
.. place-2.rst : placement with the delay mapping of ABC
.. ============================================================================

=================================================
Run place-2: placement with the delay mapping
=================================================

1. Setup
========

Run place-1 showed stage P at 2.02 ns of logic, much of it in long carry
chains. This run repeated the placement with ``ABC_AREA = 1``, whose ABC script
maps for delay, and every other setting of place-1. It ran in a separate build
folder with the ORFS ``place`` target at four threads. The RTL was read while
the stage-P rework was starting in the working tree. The endpoints of its
report (``p_merge_product``, ``u_candidate_path``) are those of the place-1
RTL, but that the tree held no partial edit could not be confirmed afterwards,
so this run stands as an experiment and not as a record of a commit.

2. Results
==========

The figures below compare the two runs.

=========================  ==============  ==============
Figure                     place-1         place-2
=========================  ==============  ==============
Setup WNS, SS, func        -0.970 ns       -0.444 ns
Stage P candidates         -0.970 ns       -0.444 ns
Counters                   -0.628 ns       -0.322 ns
Bank write data            -0.613 ns       -0.289 ns
Placed cells               44,964          60,327
Cell area                  6,081.8 um2     7,539.1 um2
SLVT share                 10.8%           20.0%
=========================  ==============  ==============

3. Decision
===========

The delay mapping halves the negative slack of every failing group for 24% more
cell area, and the SLVT share stays well inside its 32% limit. ``ABC_AREA = 1``
was made part of the flow from commit 2534fa5 on. Because the outline is sized
from the netlist, the die grew from 173.664 x 108.540 um to
182.736 x 114.210 um at the same 54% starting utilization.
