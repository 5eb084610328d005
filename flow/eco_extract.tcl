# Extraction of a routed database, in a session of its own
#
# Extraction reorders the database's wires, and the detailed router then refuses some of them
# (DRT-1010, non-orthogonal segments, on 17 nets of run F2), so the ECO stage reads the
# parasitics from this session and never extracts before it has written its database.
# Inputs: ARRAN_EXTRACT_DB (database) and ARRAN_EXTRACT_SPEF (output), the kit's rules (RCX_RULES).

read_db $::env(ARRAN_EXTRACT_DB)
# The kit's cut resistances in ohms, as the sign-off extraction sets them
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ARRAN_EXTRACT_SPEF)
