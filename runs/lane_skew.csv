lane,corner,edge,early_ps,early_bit,late_ps,late_bit
0,SS,rise,-30.1,tx0_slot rise,19.2,tx0_data[1] fall
0,SS,fall,-30.6,tx0_slot rise,18.3,tx0_data[1] fall
1,SS,rise,-30.1,tx1_data[0] rise,19.2,tx1_data[28] fall
1,SS,fall,-30.7,tx1_data[0] rise,18.2,tx1_data[28] fall
2,SS,rise,-30.0,tx2_data[31] rise,19.3,tx2_data[1] fall
2,SS,fall,-30.5,tx2_data[31] rise,18.3,tx2_data[1] fall
3,SS,rise,-30.3,tx3_data[0] rise,19.1,tx3_data[28] fall
3,SS,fall,-30.8,tx3_data[0] rise,18.1,tx3_data[28] fall
4,SS,rise,-30.0,tx4_slot rise,19.3,tx4_data[1] fall
4,SS,fall,-30.5,tx4_slot rise,18.3,tx4_data[1] fall
5,SS,rise,-30.2,tx5_data[0] rise,19.1,tx5_data[28] fall
5,SS,fall,-30.8,tx5_data[0] rise,18.1,tx5_data[28] fall
6,SS,rise,-29.9,tx6_slot rise,19.4,tx6_data[1] fall
6,SS,fall,-30.4,tx6_slot rise,18.4,tx6_data[1] fall
7,SS,rise,-30.2,tx7_data[0] rise,19.1,tx7_data[28] fall
7,SS,fall,-30.7,tx7_data[0] rise,18.1,tx7_data[28] fall
0,FF,rise,-17.6,tx0_slot rise,10.3,tx0_data[1] fall
0,FF,fall,-17.7,tx0_slot rise,9.8,tx0_data[1] fall
1,FF,rise,-17.7,tx1_data[0] rise,10.1,tx1_data[28] fall
1,FF,fall,-17.8,tx1_data[0] rise,9.7,tx1_data[28] fall
2,FF,rise,-17.4,tx2_data[31] rise,10.3,tx2_data[1] fall
2,FF,fall,-17.6,tx2_data[31] rise,9.8,tx2_data[1] fall
3,FF,rise,-17.7,tx3_data[0] rise,10.1,tx3_slot fall
3,FF,fall,-17.9,tx3_data[0] rise,9.7,tx3_slot fall
4,FF,rise,-17.5,tx4_slot rise,10.3,tx4_data[1] fall
4,FF,fall,-17.7,tx4_slot rise,9.9,tx4_data[1] fall
5,FF,rise,-17.7,tx5_data[0] rise,10.2,tx5_slot fall
5,FF,fall,-17.9,tx5_data[0] rise,9.7,tx5_slot fall
6,FF,rise,-17.5,tx6_slot rise,10.3,tx6_data[1] fall
6,FF,fall,-17.7,tx6_slot rise,9.9,tx6_data[1] fall
7,FF,rise,-17.7,tx7_data[0] rise,10.2,tx7_slot fall
7,FF,fall,-17.9,tx7_data[0] rise,9.8,tx7_slot fall
