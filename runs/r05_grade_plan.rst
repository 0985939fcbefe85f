Run r05: release 1.1 timed at 909 ps
====================================

Before any work on the 1.1 GHz grade we timed the routed layout of release 1.1
(the ECO's final database, ``build/ppe_eco1``) with the grade's constraints,
``constraints/func_1100.sdc``, which differ from 1.0's only in the core period
(909 ps) and the one-cycle bounds of the crossings and reset pins. Wires come
from the extraction of the final layout, and setup is taken at SS, hold at SS
and FF, with the derates and uncertainties of sign-off. The run is
``make grade-plan`` (``scripts/endpoint_slack.tcl`` and
``scripts/slack_groups.py``). Its table is the plan of the grade.

Failing endpoints
-----------------

Setup at SS fails at 358 endpoints, with a WNS of -57.4 ps and a TNS of
-8,086.9 ps. Hold passes at both corners, since it does not depend on the
period.

==========================  =========  ==========  ========
group                       endpoints  TNS (ps)    WNS (ps)
==========================  =========  ==========  ========
butterfly multipliers       36         -869.4      -57.4
butterfly sums              9          -116.4      -35.5
rotator                     86         -2,097.9    -43.8
correlator multipliers      201        -4,502.8    -48.0
running sums                25         -486.7      -43.1
macro interfaces            1          -13.6       -13.6
clock-gate enables          0          0           0
ports                       0          0           0
crossings                   0          0           0
all                         358        -8,086.9    -57.4
==========================  =========  ==========  ========

The worst path is the one that the review expected. A lane operand register
drives 20 loads and 21 more behind an inverter, and its bit runs through 11
full adders into the low half of the butterfly's real product:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.operand_b_q[0]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_butterfly.re_re_low_q[19]$_DFF_P_
      20   17.5  122.8  121.9  408.0 ^ g_lane[0].u_lane.operand_b_q[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
      21   14.9   87.5   55.3  463.4 v _070401_/Y (INVx2_ASAP7_75t_SL)
       1    1.5   60.0   69.4  601.7 v _083869_/SN (FAx1_ASAP7_75t_L)
      ...
       1    0.6   12.0   22.7 1185.6 ^ _109355_/Y (XOR2x2_ASAP7_75t_SL)
                            1128.2   data required time
                             -57.4   slack (VIOLATED)

Diagnosis and plan
------------------

Every failing path lies inside the arithmetic (multipliers, their sums and the
running sums), and none crosses a port, a clock domain or a clock-gate enable.
These paths were mapped by synthesis for 1,000 ps: the multipliers use the
1.0 period to the last picosecond, with full adders in LVT and few SLVT cells
(3.0% of cells). So the first step is a new implementation with synthesis at
909 ps, judged at placement, before any change to the RTL:

- synthesize the 1.1 sources at 909 ps and check the utilization at the
  floorplan against the grade's 55%;
- place, build the tree and route with 1.0's scripts, the macro positions and
  the pins of release 1.1;
- only where a group still fails after placement, duplicate the operand
  registers, size, or change the butterfly's reduction, each with the timing
  report that calls for it.

The first implementation met the period without any of these (run r06).
