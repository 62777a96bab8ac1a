# both registers of each pair below are marked keep. synthesis would otherwise merge them into one
# flip-flop under one of the two names, and the register sign-off then finds no partner for the other.
proc keep_apart {module args} {
  foreach register $args {
    select -set flops "$module*/w:$register" {%ci1:+[Q]} {t:*} {%i}
    select -assert-min 1 @flops
    setattr -set keep 1 @flops
  }
}

# lane input
keep_apart lvcd_lane_input stage_length stage_mask
keep_apart lvcd_lane_input write_pointer fill_below

# lane decoder
keep_apart lvcd_lane_decode first_mask first_last

# ingest
keep_apart lvcd_ingest_search length_used prepared_valid
keep_apart lvcd_ingest_extract out_first out_started

# packer
keep_apart lvcd_packer column
keep_apart lvcd_packer finished popped
