# SETTINGS OF THE LAYOUT TOOL'S OWN AT THE TOP
# Sourced by the top's floorplan hook; the layout database keeps them for every later step.
#
# laypnr's repair also cures nets that switching neighbours could disturb (its messages RSZ-9970,
# RSZ-9972 and RSZ-9976): nets into and over the hardened partitions get sharper edges, by more
# buffers and larger drivers. No limit of the specification asks for that, and sign-off times no
# crosstalk. At the top it made the south band's routing unstable: where global routing led nets
# over the partitions on M7, the cures found 1,731 to 1,828 slew misses after global routing in
# place of about 300, added 5,100 to 5,450 buffers in place of about 1,200, and one run ended in
# overflow (GRT-0232). With the cures off the repair holds the Liberty limits alone.
set_signoff_parts -noise_cures 0
