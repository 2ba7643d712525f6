# The metal revision's nets are routed on M2 to M6 (M1 too on a second try), and a net whose wiring reaches
# above M6 is never changed, so that its masks are those of M1 to M6 and V1 to V5. The revision field's nets
# run up to M5 and the counters' shared clear up to M6 in the 1 GHz base, so fewer layers would leave the
# change no way in.
set metal_layers M2-M6
set metal_slack_floor 150            ;# ps of setup slack at SS that a net keeps for a patch gate to load it
set metal_tap_distance 5.0           ;# um from a weak or late driver beyond which a spare buffer taps its net
set metal_least_care 100             ;# patterns that must constrain a rewired net's new word
