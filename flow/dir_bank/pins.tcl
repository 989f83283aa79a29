# =================================================================
# pins.tcl  bank pin order along the spine-facing edge
# =================================================================
# Every pin is on the south edge, west to east in data-flow order. The
# north row of banks is placed R0 and the south row MX, so this order
# holds for both. Merge data sits at both ends, beside the register
# files that hold it, and the request and response lanes in the middle
# with the clock.

# Merge data, a byte of pull and reply at a time
proc merge_bytes { first last } {
  set pull_data  [pin_bits in_pull_data*]
  set pull_mask  [pin_bits in_pull_mask*]
  set reply_data [pin_bits out_reply_data*]
  set reply_mask [pin_bits out_reply_mask*]
  set order {}
  for { set byte $first } { $byte <= $last } { incr byte } {
    lappend order {*}[lrange $pull_data [expr { 8 * $byte }] [expr { 8 * $byte + 7 }]]
    lappend order [lindex $pull_mask $byte]
    lappend order {*}[lrange $reply_data [expr { 8 * $byte }] [expr { 8 * $byte + 7 }]]
    lappend order [lindex $reply_mask $byte]
  }
  return $order
}

set south {}

# West register files, beats bits 0 to 127
lappend south {*}[merge_bytes 0 15]

# Pull control
foreach name {in_pull_valid in_pull_tag* in_pull_beat in_pull_last in_pull_done out_pull_credit} {
  lappend south {*}[pin_bits $name]
}

# Error injection, status and scan
foreach name {in_inject_valid in_inject_bank* in_inject_bit_a* in_inject_bit_b* in_inject_double
              out_ecc_corrected* out_ecc_fatal* out_ready scan_en scan_in* scan_out*} {
  lappend south {*}[pin_bits $name]
}

# Request lanes, clock and reset
foreach name {in_req0_valid in_req0_msg* in_req1_valid in_req1_msg* out_req_credit
              rst clk bank_id*} {
  lappend south {*}[pin_bits $name]
}

# Responses
foreach name {out_rsp_valid out_rsp_msg* in_rsp_credit0 in_rsp_credit1} {
  lappend south {*}[pin_bits $name]
}

# Reply control
foreach name {out_reply_valid out_reply_dest* out_reply_txn* out_reply_addr* out_reply_beat
              out_reply_last out_reply_entry* in_reply_credit in_reply_done_valid
              in_reply_done_tag*} {
  lappend south {*}[pin_bits $name]
}

# East register files, beat bits 128 to 255
lappend south {*}[merge_bytes 16 31]

set pin_order [dict create south $south]
set pin_span  [dict create south {2.0 124.144}]
