.. ===========================================================================
.. 02_placement.rst: first floorplan and placement of the scan netlist
.. ===========================================================================

================================
Run 02: floorplan and placement
================================

1 Purpose
=========

This run placed the scan netlist of run 01 on the planned floorplan, to fix
the outline from the measured cell area and to judge timing and congestion
before the clock tree.

2 Floorplan
===========

The core was sized from the scan netlist's measured area (236,098 um^2) at
44% of the area that takes cells, which gave 2,260.3 x 1,131.5 um instead
of the planned 2,500 x 1,250 um (DTU specification, section 9.1). The
central channel came out at 157 um and the east region at 218 um. The
channel-facing SRAM edges sit 0.8 um into their 6.9 um global-route cell.

Table 1 gives the utilization that ``scripts/check_floorplan.py`` measured.
The per-region limits are the project's own (44% plus room for repair and
the clock tree, under the 68% that the closing notes found to route on
met1 to met4).

=====================================  ======  =====
Region                                 Value   Limit
=====================================  ======  =====
start, scan netlist and taps           43.8%   44.5%
total after placement                  51.0%   52%
central channel                        48.6%   58%
east region                            54.1%   58%
around ``dtu_addr``                    43.9%   50%
=====================================  ======  =====

Scan chains were stitched by location after global placement: chains 0 to
6 on ``clk`` with 508 or 509 flops, chain 7 on ``hclk`` with 630.

3 Timing and congestion
=======================

Table 2 gives the slack at the slow corner with ideal clocks and
placement parasitics.

=======  ============  ===========
Mode     Setup (ns)    Hold (ns)
=======  ============  ===========
func     +0.187        -0.514
shift    +3.316        -0.514
=======  ============  ===========

Setup is within the 5% of the period that placement was to reach (-0.63
ns). The hold miss is ``hresetn`` (minimum input delay 0) into the
asynchronous clears of ``u_cdc``, left for hold repair after the clock
tree. The recovery report shows the synchronized sample-domain reset
driven through a string of about 40 single-drive buffers that timing
repair inserted one after another; the reset net needs a buffer tree
instead.

A trial global route on met1 to met4 used 34.8% of the resources but
ended 1,410 tracks over the adjusted capacity on 1,162 global-route cell
edges, all with raw tracks free, 0.9% of the die above 100%. The hot spot
is horizontal met1 along the central channel just west of the address
generator's fence: the narrower channel carries most of the block's
wiring.

4 Picture
=========

``02_placed.png`` shows the placed block, drawn by ``flow/picture.tcl``.

5 Not checked
=============

IR drop, the clock tree and routing were not run here.
