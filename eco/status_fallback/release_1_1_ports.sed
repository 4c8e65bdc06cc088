# ----------------------------------------------------------------------------
# release_1_1_ports.sed  -  release 1.1 event queue with the flag's ports only
# ----------------------------------------------------------------------------
/^  input  evt_t       pack_evt,$/a\
  input  logic       slot_started,\
  output logic       slot_fallback,
