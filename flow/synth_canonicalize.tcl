# ------------------------------------------------------------------
# synth_canonicalize.tcl   register arrays mapped to flip-flops early
# ------------------------------------------------------------------
# read_slang gives every unpacked array a memory. Left to the synth
# script, memory_share merges the ports of an array written one element
# at a time into wide ports, and opt_mem_widen then renames its words
# (u_comp.c1_lane, 16 words of 20 bits, became c1_lane[0..1][0..159] in
# run 11). Mapping here keeps each flop named after its array word, as
# the sign-off reading of the RTL names it.
memory_collect
memory_map
