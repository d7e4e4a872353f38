.. Written by tests/power_breakdown.py (make power-breakdown); do not edit.

txcal_chan, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
unit                                  registers  register clock pins  register data  clock gates  clock tree  combinational  SRAM       SRAM assumed  leakage    total
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
Farrow interpolator                   4816       7.33                 8.64           0.00         3.92        13.62          0.00       0.00          0.03       33.54
delay line                            6066       9.22                 9.57           0.00         4.58        3.03           0.00       0.00          0.02       26.43
NCO and rotator                       1776       2.70                 2.55           0.00         1.34        5.40           0.00       0.00          0.01       11.99
lane control and setting snapshots    1780       0.61                 0.85           0.02         0.36        1.94           0.00       0.00          0.01       3.78
lane transmitter                      100        0.15                 0.12           0.00         0.09        0.52           0.00       0.00          0.00       0.88
tracking loop                         307        0.46                 0.08           0.00         0.23        0.00           0.00       0.00          0.01       0.79
sample input and reset                71         0.11                 0.15           0.00         0.06        0.21           0.00       0.00          0.00       0.53
configuration                         178        0.27                 0.06           0.00         0.13        0.00           0.00       0.00          0.00       0.46
chain settings                        1032       0.17                 0.04           0.03         0.16        0.05           0.00       0.00          0.01       0.46
measurement input                     51         0.08                 0.01           0.00         0.03        0.00           0.00       0.00          0.00       0.13
other                                 0          0.00                 0.00           0.00         0.00        0.01           0.00       0.00          0.00       0.01
all, mW                               16177      21.10                22.07          0.05         10.90       24.78          0.00       0.00          0.09       79.00
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========

txcal, release 1.0
~~~~~~~~~~~~~~~~~~

====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
unit                                  registers  register clock pins  register data  clock gates  clock tree  combinational  SRAM       SRAM assumed  leakage    total
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
observation capture                   842        0.98                 0.23           0.00         0.85        0.16           39.71      24.00         1.03       66.96
reference capture                     818        1.01                 0.34           0.00         0.72        0.45           15.88      12.00         0.52       30.92
lag store                             408        0.61                 0.10           0.00         0.38        0.01           7.94       6.00          0.26       15.30
correlator                            2135       1.69                 1.81           0.00         0.90        4.85           0.00       0.00          0.04       9.29
sample input and transport            799        1.20                 1.34           0.00         0.65        2.06           0.00       0.00          0.00       5.25
error detector                        1435       2.16                 0.40           0.00         1.05        0.03           0.00       0.00          0.01       3.65
APB and configuration bus             1303       1.84                 0.40           0.00         1.01        0.01           0.00       0.00          0.01       3.27
measurement sequencer                 743        1.12                 0.21           0.00         0.56        0.01           0.00       0.00          0.00       1.90
status and measurement registers      296        0.45                 0.09           0.00         0.21        0.00           0.00       0.00          0.00       0.75
lane port buffers                     0          0.00                 0.00           0.00         0.00        0.45           0.00       0.00          0.00       0.45
clock trunk to the partitions         0          0.00                 0.00           0.00         0.15        0.00           0.00       0.00          0.00       0.15
resets and crossings                  41         0.05                 0.01           0.00         0.03        0.00           0.00       0.00          0.00       0.09
all, mW                               8820       11.11                4.93           0.00         6.51        8.03           63.52      42.00         1.89       137.99
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
