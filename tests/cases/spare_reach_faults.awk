# the final layout, or the spare placement script, with one fault chosen by
# the variable fault that spare_reach.py must refuse
/^COMPONENTS / {
  section = "components"
}
/^END COMPONENTS/ {
  section = ""
}

# every spare cell gone
fault == "no_spares" && section == "components" && /^ *- spare_[0-9]+_/ {
  next
}

# cluster 07 without its exclusive-or
fault == "short_cluster" && section == "components" && /^ *- spare_07_xor2 / {
  next
}

# a top-level register under a net name that no unit drives
fault == "stray_register" && section == "components" && /^ *- tbl_write\$_/ {
  sub(/tbl_write/, "table_write_stray")
}

# a net statement that is not DEF
fault == "unparsed_line" && /^END NETS/ {
  print "    - stray_net ( u_axil.bvalid CLK ) + USE SIGNAL +"
}

# flow/spares.tcl with payload that the copied pattern does not know
fault == "stale_pattern" && /^set payload_pattern / {
  sub(/\|ingress_hdr\}/, "|ingress_hdr|entry_dest}")
}

{
  print
}
