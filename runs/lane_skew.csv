lane,corner,edge,top_early_ps,top_early_bit,top_late_ps,top_late_bit,partition_early_ps,partition_late_ps
0,SS,rise,-29.7,tx0_data[31] rise,19.1,tx0_data[1] fall,-27.7,16.2
0,SS,fall,-30.2,tx0_data[31] rise,18.1,tx0_data[1] fall,-26.4,17.0
1,SS,rise,-30.7,tx1_data[0] rise,19.2,tx1_data[30] fall,-28.9,16.2
1,SS,fall,-31.3,tx1_data[0] rise,18.2,tx1_data[30] fall,-27.5,17.0
2,SS,rise,-29.7,tx2_data[31] rise,19.1,tx2_data[1] fall,-27.7,16.2
2,SS,fall,-30.2,tx2_data[31] rise,18.1,tx2_data[1] fall,-26.4,17.0
3,SS,rise,-30.8,tx3_data[0] rise,19.1,tx3_data[30] fall,-28.9,16.2
3,SS,fall,-31.3,tx3_data[0] rise,18.1,tx3_data[30] fall,-27.5,17.0
4,SS,rise,-29.5,tx4_data[31] rise,19.2,tx4_data[1] fall,-27.7,16.2
4,SS,fall,-30.1,tx4_data[31] rise,18.2,tx4_data[1] fall,-26.4,17.0
5,SS,rise,-30.7,tx5_data[0] rise,19.2,tx5_data[30] fall,-28.9,16.2
5,SS,fall,-31.3,tx5_data[0] rise,18.2,tx5_data[30] fall,-27.5,17.0
6,SS,rise,-29.4,tx6_data[31] rise,19.2,tx6_data[1] fall,-27.7,16.2
6,SS,fall,-29.9,tx6_data[31] rise,18.2,tx6_data[1] fall,-26.4,17.0
7,SS,rise,-30.6,tx7_data[0] rise,19.5,tx7_data[30] fall,-28.9,16.2
7,SS,fall,-31.1,tx7_data[0] rise,18.5,tx7_data[30] fall,-27.5,17.0
0,FF,rise,-17.2,tx0_data[31] rise,10.2,tx0_data[1] fall,-15.8,8.7
0,FF,fall,-17.5,tx0_data[31] rise,9.7,tx0_data[1] fall,-15.8,8.5
1,FF,rise,-18.6,tx1_data[0] rise,10.1,tx1_data[30] fall,-17.3,8.6
1,FF,fall,-18.8,tx1_data[0] rise,9.6,tx1_data[30] fall,-17.2,8.4
2,FF,rise,-17.3,tx2_data[31] rise,10.2,tx2_data[1] fall,-15.8,8.7
2,FF,fall,-17.5,tx2_data[31] rise,9.7,tx2_data[1] fall,-15.8,8.5
3,FF,rise,-18.5,tx3_data[0] rise,10.1,tx3_data[30] fall,-17.3,8.6
3,FF,fall,-18.8,tx3_data[0] rise,9.6,tx3_data[30] fall,-17.2,8.4
4,FF,rise,-17.2,tx4_data[31] rise,10.2,tx4_data[1] fall,-15.8,8.7
4,FF,fall,-17.4,tx4_data[31] rise,9.7,tx4_data[1] fall,-15.8,8.5
5,FF,rise,-18.6,tx5_data[0] rise,10.1,tx5_data[30] fall,-17.3,8.6
5,FF,fall,-18.8,tx5_data[0] rise,9.7,tx5_data[30] fall,-17.2,8.4
6,FF,rise,-17.1,tx6_slot rise,10.2,tx6_data[1] fall,-15.8,8.7
6,FF,fall,-17.3,tx6_slot rise,9.7,tx6_data[1] fall,-15.8,8.5
7,FF,rise,-18.6,tx7_data[0] rise,10.3,tx7_data[30] fall,-17.3,8.6
7,FF,fall,-18.9,tx7_data[0] rise,9.8,tx7_data[30] fall,-17.2,8.4
