# Router settings of the top

# Turn off the router's cures of nets that neighbours may throw. They buffer every wire over the hardened
# tiles to keep its edges sharp against crosstalk, which no sign-off limit asks for: at TAPS 4 that put a
# repeater every 45 um on the buses over the tiles and added 40,000 buffers at global route. The setting
# stays in the database for every later stage.
set_signoff_parts -noise_cures 0
