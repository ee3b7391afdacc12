import re

# register kinds from flow/spares.tcl
# The patterns are copied because the Tcl cannot be sourced here. A run fails
# when payload_pattern or match_pattern there no longer equals the copy.
PATTERNS = {
    "payload_pattern": (r"data|_be|skid|steered|\.spare|gen_store|gen_coarse|gen_bank|c4_line|c5_line|eg_line"
                        r"|decode_out|ingress_hdr"),
    "match_pattern": r"^u_inflight\.(match_|entry_line)",
}
PAYLOAD = re.compile(PATTERNS["payload_pattern"])
MATCH = re.compile(PATTERNS["match_pattern"])
TCL_PATTERN = re.compile(r"^set (payload_pattern|match_pattern) \{(.*)\}\s*$")

# units by instance name, first match wins
UNIT_RULES = [
    (re.compile(r"^u_egress\.gen_slice\["), "u_egress credit"),
    (re.compile(r"^gen_bank\[\d+\]\.u_merge\."), "u_merge"),
    (re.compile(r"^(u_\w+)\."), None),
]

# Flattening leaves the registers behind a unit's output ports at the top level,
# named after their net, so these are given to the unit that drives the net.
TOP_REGISTERS = {
    "u_ingress": ["ingress_valid", "ingress_hdr", "ingress_data"],
    "u_hdr_decode": ["decode_valid", "decode_out"],
    "u_steer": ["decode_ready", "tbl_ack", "tbl_err", "tbl_rdata", "ev_table_access"],
    "u_split": ["c4_line_a", "c4_line_b", "c5_valid", "c5_line_a", "c5_line_b", "c5_be_a", "c5_two",
                "c5_local", "c5_full_a", "c5_dest", "c5_ph", "c5_data"],
    "u_inflight": ["inflight_used"],
    "u_egress": ["eg_data", "eg_be", "eg_line", "eg_tag", "eg_dest", "eg_ph", "eg_reset", "ev_line_east"],
    "u_egress credit": ["ret_valid", "ret_tag", "ret_dest"],
    "u_qread": ["qr_rsp_data"],
    "u_axil": ["steer_en", "default_dest", "st_invalid_local", "tbl_req", "tbl_write", "tbl_wdata",
               "cnt_clear", "cnt_index", "s_axil_rdata", "s_axil_rresp", "s_axil_bresp"],
    "u_clkgen": ["axi_reset_hold", "axi_clk_phase"],
    "u_reset_sync": ["axi_port_reset"],
}
TOP_UNIT = {net: unit for unit, nets in TOP_REGISTERS.items() for net in nets}

UNIT_ORDER = ["u_ingress", "u_hdr_decode", "u_steer", "u_split", "u_inflight", "u_egress", "u_egress credit",
              "u_merge", "u_qread", "u_counters", "u_axil", "u_clkgen", "u_reset_sync"]


def unit_of(name):
    plain = name.replace("\\", "")
    for pattern, label in UNIT_RULES:
        match = pattern.match(plain)
        if match:
            return label or match.group(1)
    return TOP_UNIT.get(re.split(r"[\[$]", plain)[0])
