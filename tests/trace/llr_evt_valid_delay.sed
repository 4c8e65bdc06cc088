# ----------------------------------------------------------------------------
# llr_evt_valid_delay.sed  -  llr_evt_valid one core cycle late
# ----------------------------------------------------------------------------
s/^\( *logic  *\)pop;$/&\n\1valid_delay;/
s/^\( *\)llr_evt_valid <= 1'b0;$/&\n\1valid_delay <= 1'b0;/
s/^\( *\)llr_evt_valid <= pop;$/\1valid_delay <= pop;\n\1llr_evt_valid <= valid_delay;/
