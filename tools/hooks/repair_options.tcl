# laypnr: its repairs also cure nets that switching neighbours could disturb (wires over hardened blocks,
# inputs of blocks, resets). A level that sets repair_for_crosstalk to 0 turns those cures off.
if {[info exists ::repair_for_crosstalk] && !$::repair_for_crosstalk} {
  set_signoff_parts -noise_cures 0
}
