.. Written by tests/power_breakdown.py (make power-breakdown); do not edit.

txcal_chan, release 1.1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
unit                                  registers  register clock pins  register data  clock gates  clock tree  combinational  SRAM       SRAM assumed  leakage    total
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
Farrow interpolator                   4816       7.28                 8.46           0.00         4.35        13.73          0.00       0.00          0.03       33.85
delay line                            6072       5.19                 5.86           1.71         2.77        3.90           0.00       0.00          0.03       19.46
NCO and rotator                       1776       2.67                 2.54           0.00         1.68        5.33           0.00       0.00          0.01       12.23
lane control and setting snapshots    1780       0.61                 0.83           0.12         0.69        1.97           0.00       0.00          0.01       4.22
lane transmitter                      100        0.15                 0.12           0.00         0.10        0.53           0.00       0.00          0.00       0.90
chain settings                        1032       0.17                 0.04           0.15         0.48        0.03           0.00       0.00          0.01       0.87
tracking loop                         307        0.46                 0.08           0.00         0.31        0.00           0.00       0.00          0.01       0.87
sample input and reset                71         0.11                 0.14           0.00         0.07        0.21           0.00       0.00          0.00       0.53
configuration                         178        0.27                 0.06           0.00         0.18        0.00           0.00       0.00          0.01       0.51
measurement input                     51         0.08                 0.01           0.00         0.04        0.00           0.00       0.00          0.00       0.13
all, mW                               16183      17.00                18.14          1.98         10.67       25.69          0.00       0.00          0.10       73.58
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========

txcal, release 1.1.2
~~~~~~~~~~~~~~~~~~~~

====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
unit                                  registers  register clock pins  register data  clock gates  clock tree  combinational  SRAM       SRAM assumed  leakage    total
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
observation capture                   842        0.98                 0.23           0.01         0.73        0.16           2.02       24.00         1.03       29.15
reference capture                     818        1.01                 0.34           0.01         0.68        0.46           1.99       12.00         0.52       17.00
correlator                            2135       1.69                 1.86           0.00         0.99        4.89           0.00       0.00          0.07       9.51
lag store                             408        0.61                 0.10           0.00         0.44        0.01           0.02       6.00          0.26       7.44
sample input and transport            799        1.20                 1.37           0.00         0.83        2.12           0.00       0.00          0.00       5.52
error detector                        1435       2.18                 0.38           0.00         1.42        0.03           0.00       0.00          0.02       4.04
APB and configuration bus             1303       1.83                 0.39           0.00         1.27        0.01           0.00       0.00          0.01       3.51
measurement sequencer                 743        1.11                 0.20           0.00         0.74        0.01           0.00       0.00          0.00       2.06
status and measurement registers      296        0.45                 0.09           0.00         0.27        0.00           0.00       0.00          0.00       0.81
lane port buffers                     0          0.00                 0.00           0.00         0.00        0.54           0.00       0.00          0.00       0.54
clock trunk to the partitions         0          0.00                 0.00           0.00         0.15        0.00           0.00       0.00          0.00       0.15
resets and crossings                  41         0.05                 0.01           0.00         0.04        0.00           0.00       0.00          0.00       0.09
all, mW                               8820       11.11                4.97           0.02         7.56        8.21           4.02       42.00         1.92       79.82
====================================  =========  ===================  =============  ===========  ==========  =============  =========  ============  =========  =========
