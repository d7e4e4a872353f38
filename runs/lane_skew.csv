lane,corner,edge,top_early_ps,top_early_bit,top_late_ps,top_late_bit,partition_early_ps,partition_late_ps
0,SS,rise,-28.9,tx0_data[31] rise,19.1,tx0_data[3] fall,-26.9,16.4
0,SS,fall,-29.4,tx0_data[31] rise,18.2,tx0_data[3] fall,-25.6,17.1
1,SS,rise,-29.6,tx1_data[0] rise,18.6,tx1_slot fall,-27.7,15.7
1,SS,fall,-30.1,tx1_data[0] rise,17.7,tx1_slot fall,-26.4,16.4
2,SS,rise,-28.8,tx2_data[31] rise,19.2,tx2_data[3] fall,-26.9,16.4
2,SS,fall,-29.4,tx2_data[31] rise,18.2,tx2_data[3] fall,-25.6,17.1
3,SS,rise,-29.6,tx3_data[0] rise,18.6,tx3_slot fall,-27.7,15.7
3,SS,fall,-30.1,tx3_data[0] rise,17.7,tx3_slot fall,-26.4,16.4
4,SS,rise,-28.8,tx4_slot rise,19.3,tx4_data[3] fall,-26.9,16.4
4,SS,fall,-29.3,tx4_slot rise,18.3,tx4_data[3] fall,-25.6,17.1
5,SS,rise,-29.6,tx5_data[0] rise,18.6,tx5_slot fall,-27.7,15.7
5,SS,fall,-30.1,tx5_data[0] rise,17.6,tx5_slot fall,-26.4,16.4
6,SS,rise,-28.7,tx6_slot rise,19.3,tx6_data[3] fall,-26.9,16.4
6,SS,fall,-29.2,tx6_slot rise,18.3,tx6_data[3] fall,-25.6,17.1
7,SS,rise,-29.4,tx7_data[0] rise,18.9,tx7_slot fall,-27.7,15.7
7,SS,fall,-30.0,tx7_data[0] rise,17.9,tx7_slot fall,-26.4,16.4
0,FF,rise,-17.2,tx0_slot rise,10.2,tx0_data[3] fall,-15.7,8.8
0,FF,fall,-17.4,tx0_slot rise,9.7,tx0_data[3] fall,-15.7,8.6
1,FF,rise,-17.4,tx1_data[0] rise,10.1,tx1_slot fall,-16.1,8.6
1,FF,fall,-17.7,tx1_data[0] rise,9.6,tx1_slot fall,-16.0,8.3
2,FF,rise,-17.1,tx2_data[31] rise,10.2,tx2_data[3] fall,-15.7,8.8
2,FF,fall,-17.3,tx2_data[31] rise,9.7,tx2_data[3] fall,-15.7,8.6
3,FF,rise,-17.4,tx3_data[0] rise,10.1,tx3_slot fall,-16.1,8.6
3,FF,fall,-17.6,tx3_data[0] rise,9.6,tx3_slot fall,-16.0,8.3
4,FF,rise,-17.1,tx4_slot rise,10.4,tx4_data[3] fall,-15.7,8.8
4,FF,fall,-17.3,tx4_slot rise,9.9,tx4_data[3] fall,-15.7,8.6
5,FF,rise,-17.4,tx5_data[0] rise,10.0,tx5_slot fall,-16.1,8.6
5,FF,fall,-17.7,tx5_data[0] rise,9.6,tx5_slot fall,-16.0,8.3
6,FF,rise,-17.1,tx6_slot rise,10.3,tx6_data[3] fall,-15.7,8.8
6,FF,fall,-17.3,tx6_slot rise,9.8,tx6_data[3] fall,-15.7,8.6
7,FF,rise,-17.4,tx7_data[0] rise,10.1,tx7_slot fall,-16.1,8.6
7,FF,fall,-17.7,tx7_data[0] rise,9.6,tx7_slot fall,-16.0,8.3
