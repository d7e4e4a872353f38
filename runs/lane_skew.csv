lane,corner,edge,top_early_ps,top_early_bit,top_late_ps,top_late_bit,partition_early_ps,partition_late_ps
0,SS,rise,-30.4,tx0_slot rise,19.3,tx0_data[1] fall,-28.2,16.4
0,SS,fall,-30.9,tx0_slot rise,18.4,tx0_data[1] fall,-26.8,17.1
1,SS,rise,-31.4,tx1_data[0] rise,19.3,tx1_slot fall,-29.3,16.2
1,SS,fall,-31.9,tx1_data[0] rise,18.3,tx1_slot fall,-28.0,17.0
2,SS,rise,-30.2,tx2_data[31] rise,19.3,tx2_data[1] fall,-28.2,16.4
2,SS,fall,-30.8,tx2_data[31] rise,18.3,tx2_data[1] fall,-26.8,17.1
3,SS,rise,-31.4,tx3_data[0] rise,19.3,tx3_slot fall,-29.3,16.2
3,SS,fall,-31.9,tx3_data[0] rise,18.4,tx3_slot fall,-28.0,17.0
4,SS,rise,-30.2,tx4_slot rise,19.4,tx4_data[1] fall,-28.2,16.4
4,SS,fall,-30.8,tx4_slot rise,18.5,tx4_data[1] fall,-26.8,17.1
5,SS,rise,-31.4,tx5_data[0] rise,19.3,tx5_slot fall,-29.3,16.2
5,SS,fall,-31.9,tx5_data[0] rise,18.3,tx5_slot fall,-28.0,17.0
6,SS,rise,-30.2,tx6_slot rise,19.5,tx6_data[1] fall,-28.2,16.4
6,SS,fall,-30.7,tx6_slot rise,18.5,tx6_data[1] fall,-26.8,17.1
7,SS,rise,-31.3,tx7_data[0] rise,19.5,tx7_slot fall,-29.3,16.2
7,SS,fall,-31.8,tx7_data[0] rise,18.5,tx7_slot fall,-28.0,17.0
0,FF,rise,-17.7,tx0_slot rise,10.3,tx0_data[1] fall,-16.2,8.9
0,FF,fall,-17.9,tx0_slot rise,9.9,tx0_data[1] fall,-16.2,8.6
1,FF,rise,-18.9,tx1_data[0] rise,10.3,tx1_slot fall,-17.5,8.7
1,FF,fall,-19.1,tx1_data[0] rise,9.8,tx1_slot fall,-17.4,8.5
2,FF,rise,-17.7,tx2_slot rise,10.3,tx2_data[1] fall,-16.2,8.9
2,FF,fall,-17.8,tx2_slot rise,9.8,tx2_data[1] fall,-16.2,8.6
3,FF,rise,-18.9,tx3_data[0] rise,10.3,tx3_slot fall,-17.5,8.7
3,FF,fall,-19.0,tx3_data[0] rise,9.8,tx3_slot fall,-17.4,8.5
4,FF,rise,-17.7,tx4_slot rise,10.4,tx4_data[1] fall,-16.2,8.9
4,FF,fall,-17.8,tx4_slot rise,9.9,tx4_data[1] fall,-16.2,8.6
5,FF,rise,-18.9,tx5_data[0] rise,10.2,tx5_slot fall,-17.5,8.7
5,FF,fall,-19.1,tx5_data[0] rise,9.8,tx5_slot fall,-17.4,8.5
6,FF,rise,-17.6,tx6_slot rise,10.4,tx6_data[1] fall,-16.2,8.9
6,FF,fall,-17.8,tx6_slot rise,9.9,tx6_data[1] fall,-16.2,8.6
7,FF,rise,-18.9,tx7_data[0] rise,10.3,tx7_slot fall,-17.5,8.7
7,FF,fall,-19.1,tx7_data[0] rise,9.8,tx7_slot fall,-17.4,8.5
