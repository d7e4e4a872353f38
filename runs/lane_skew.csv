lane,corner,edge,top_early_ps,top_early_bit,top_late_ps,top_late_bit,partition_early_ps,partition_late_ps
0,SS,rise,-30.3,tx0_data[31] rise,18.6,tx0_data[6] fall,-28.2,15.7
0,SS,fall,-30.8,tx0_data[31] rise,17.7,tx0_data[6] fall,-26.9,16.5
1,SS,rise,-30.9,tx1_data[0] rise,18.2,tx1_data[30] fall,-29.0,15.2
1,SS,fall,-31.4,tx1_data[0] rise,17.2,tx1_data[30] fall,-27.7,16.0
2,SS,rise,-30.2,tx2_data[31] rise,18.8,tx2_data[11] fall,-28.2,15.7
2,SS,fall,-30.7,tx2_data[31] rise,17.8,tx2_data[11] fall,-26.9,16.5
3,SS,rise,-30.9,tx3_data[0] rise,18.2,tx3_slot fall,-29.0,15.2
3,SS,fall,-31.4,tx3_data[0] rise,17.2,tx3_slot fall,-27.7,16.0
4,SS,rise,-30.1,tx4_data[31] rise,18.8,tx4_data[6] fall,-28.2,15.7
4,SS,fall,-30.6,tx4_data[31] rise,17.8,tx4_data[6] fall,-26.9,16.5
5,SS,rise,-30.9,tx5_data[0] rise,18.2,tx5_data[28] fall,-29.0,15.2
5,SS,fall,-31.4,tx5_data[0] rise,17.3,tx5_data[28] fall,-27.7,16.0
6,SS,rise,-29.9,tx6_data[31] rise,18.8,tx6_data[6] fall,-28.2,15.7
6,SS,fall,-30.4,tx6_data[31] rise,17.8,tx6_data[6] fall,-26.9,16.5
7,SS,rise,-30.7,tx7_data[0] rise,18.5,tx7_data[30] fall,-29.0,15.2
7,SS,fall,-31.3,tx7_data[0] rise,17.5,tx7_data[30] fall,-27.7,16.0
0,FF,rise,-17.6,tx0_slot rise,9.9,tx0_data[1] fall,-16.2,8.5
0,FF,fall,-17.8,tx0_slot rise,9.5,tx0_data[1] fall,-16.1,8.3
1,FF,rise,-19.0,tx1_data[0] rise,9.7,tx1_data[30] fall,-17.6,8.3
1,FF,fall,-19.2,tx1_data[0] rise,9.3,tx1_data[30] fall,-17.6,8.0
2,FF,rise,-17.6,tx2_data[31] rise,9.9,tx2_data[1] fall,-16.2,8.5
2,FF,fall,-17.9,tx2_data[31] rise,9.5,tx2_data[1] fall,-16.1,8.3
3,FF,rise,-18.9,tx3_data[0] rise,9.7,tx3_slot fall,-17.6,8.3
3,FF,fall,-19.1,tx3_data[0] rise,9.3,tx3_slot fall,-17.6,8.0
4,FF,rise,-17.5,tx4_slot rise,10.0,tx4_data[1] fall,-16.2,8.5
4,FF,fall,-17.8,tx4_slot rise,9.5,tx4_data[1] fall,-16.1,8.3
5,FF,rise,-18.9,tx5_data[0] rise,9.8,tx5_data[28] fall,-17.6,8.3
5,FF,fall,-19.2,tx5_data[0] rise,9.4,tx5_data[28] fall,-17.6,8.0
6,FF,rise,-17.5,tx6_slot rise,10.0,tx6_data[1] fall,-16.2,8.5
6,FF,fall,-17.7,tx6_slot rise,9.5,tx6_data[1] fall,-16.1,8.3
7,FF,rise,-19.0,tx7_data[0] rise,9.9,tx7_data[30] fall,-17.6,8.3
7,FF,fall,-19.2,tx7_data[0] rise,9.5,tx7_data[30] fall,-17.6,8.0
