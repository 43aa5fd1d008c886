=====================================================
Third routed block: merged root gate and the new grid
=====================================================

``make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record`` ran from a clean clone at 70cb1b5, the first whole build of the RTL
with the merged root gate, the fenced placement, the scan enable tree and the power grid of the grid stage. It
reached the ECO stage in 3 hours 26 minutes and stopped there twice, each time on a fault of an ECO script. Both are
fixed (65430d5, 1b0ae15 and 7e005c4), and the ECO stage and the steps after it then ran on the same routed database
from the fixed scripts, so the figures below come from a build that is not one clean run of one commit.

Stages
------

==================  ============  ==========================================================================
stage               elapsed       result
==================  ============  ==========================================================================
synthesis           4 min
floorplan, grid     3 min
placement           30 min        global placement with fences 10.8 min, repair 6.2 min
clock tree          20 min        *Tree stage on the merged root gate* (first)
repair after tree   13 min        setup +4.5 ps, hold -14.6 ps (slow) and -95.8 ps (fast), 78 hold buffers
global route        53 min        no overflow; repair 33 min, 369 hold buffers, no RSZ-0064
detailed route      82 min        1,286,831 vias, 23.5 GB peak at 12 threads, six Rect Only markers left
ECO repair          6 min         615 nets to route again (9,008 on the rebuild at 16c1805)
==================  ============  ==========================================================================

The six markers are ``Rect Only`` on M6 at the clk_tx and clk_rx pins (x = 0.13 um), where the wide rule of the
trunk also covered the 2 um net from the pin to the first buffer. The tree stage now leaves that net at the default
width (6f137f1, not yet built).

ECO repair
----------

The flow's own timing on the extracted routed wires, before and after the ECO repair:

.. code-block:: text

   ECO routed   slow setup WNS    -15.5 ps TNS      -15.5 ps hold WNS     29.6 ps TNS        0.0 ps
   ECO routed   fast setup WNS    158.5 ps TNS        0.0 ps hold WNS     -1.2 ps TNS       -1.2 ps
   ECO routed slew violations 58 capacitance violations 0
   ECO hold     slow setup WNS     19.7 ps TNS        0.0 ps hold WNS     29.6 ps TNS        0.0 ps
   ECO hold     fast setup WNS    166.1 ps TNS        0.0 ps hold WNS     10.0 ps TNS        0.0 ps
   ECO hold slew violations 3 capacitance violations 0
   [INFO RSZ-0032] Inserted 128 hold buffers.
   [INFO FLW-0981] 615 nets to route again

Setup at the slow corner lost 65 ps from global routing (+50 ps margin) to the routed wires, on one endpoint. The
repair took setup to +50.1 ps and hold to +10.0 ps, then gave 30 ps of the setup back to hold with the 10 ps setup
margin of 70cb1b5's ECO stage.

ECO faults
----------

The first stop was in ``flow/port_buffers.tcl``, which the ECO stage sources to buffer any bare port:

.. code-block:: text

   Error: eco_repair.tcl, 66 invalid command name "NULL"

It took a port for bare when a load was not named ``port_buffer_*``. After the repair at global routing, hold buffers
stand between some inputs and their port buffers, so it created a second ``port_buffer_<port>``, which odb refused.
A port whose loads are all buffer cells now counts as buffered, and a new buffer never reuses a name. On the
placement database both versions add the same 2,185 buffers.

The second stop was in the ECO's detailed route, 2.5 minutes into its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx.u_link_monitor.counters\[249\]$_SDFF_PP0_/SE does not have access point
   Error: eco_route.tcl, 11 DRT-1231

The cell was not touched by the ECO. ``flow/eco_route.tcl`` now removes the wires of every net on such a cell and
routes again, up to six times.
