lane,corner,edge,early_ps,early_bit,late_ps,late_bit
0,SS,rise,-32.6,tx0_slot rise,15.4,tx0_data[6] fall
0,SS,fall,-33.1,tx0_slot rise,14.6,tx0_data[6] fall
1,SS,rise,-30.5,tx1_data[0] rise,19.1,tx1_data[28] fall
1,SS,fall,-31.0,tx1_data[0] rise,18.1,tx1_data[28] fall
2,SS,rise,-32.3,tx2_slot rise,15.6,tx2_data[6] fall
2,SS,fall,-32.9,tx2_slot rise,14.7,tx2_data[6] fall
3,SS,rise,-30.7,tx3_data[0] rise,18.9,tx3_data[31] fall
3,SS,fall,-31.2,tx3_data[0] rise,17.9,tx3_data[31] fall
4,SS,rise,-32.6,tx4_slot rise,15.6,tx4_data[4] fall
4,SS,fall,-33.2,tx4_slot rise,14.7,tx4_data[4] fall
5,SS,rise,-30.7,tx5_data[0] rise,18.9,tx5_data[31] fall
5,SS,fall,-31.3,tx5_data[0] rise,18.0,tx5_data[31] fall
6,SS,rise,-32.5,tx6_slot rise,15.7,tx6_data[6] fall
6,SS,fall,-33.0,tx6_slot rise,14.8,tx6_data[6] fall
7,SS,rise,-30.7,tx7_data[0] rise,18.8,tx7_data[28] fall
7,SS,fall,-31.2,tx7_data[0] rise,17.8,tx7_data[28] fall
0,FF,rise,-18.4,tx0_slot rise,8.8,tx0_data[4] fall
0,FF,fall,-18.5,tx0_slot rise,8.6,tx0_data[4] fall
1,FF,rise,-17.4,tx1_data[0] rise,10.5,tx1_data[28] fall
1,FF,fall,-17.6,tx1_data[0] rise,10.1,tx1_data[28] fall
2,FF,rise,-18.2,tx2_slot rise,8.9,tx2_data[4] fall
2,FF,fall,-18.3,tx2_slot rise,8.7,tx2_data[4] fall
3,FF,rise,-17.5,tx3_data[0] rise,10.4,tx3_data[31] fall
3,FF,fall,-17.6,tx3_data[0] rise,10.1,tx3_data[31] fall
4,FF,rise,-18.4,tx4_slot rise,8.9,tx4_data[4] fall
4,FF,fall,-18.5,tx4_slot rise,8.7,tx4_data[4] fall
5,FF,rise,-17.5,tx5_data[0] rise,10.4,tx5_data[31] fall
5,FF,fall,-17.7,tx5_data[0] rise,10.1,tx5_data[31] fall
6,FF,rise,-18.3,tx6_slot rise,8.9,tx6_data[4] fall
6,FF,fall,-18.4,tx6_slot rise,8.7,tx6_data[4] fall
7,FF,rise,-17.5,tx7_data[0] rise,10.3,tx7_data[31] fall
7,FF,fall,-17.7,tx7_data[0] rise,10.0,tx7_data[31] fall
