# ============================================================================
# tree_case_cut.sdc : tree case with one scan enable pin cut
# ============================================================================

source [file join [file dirname [info script]] tree_case.sdc]

# A false path that leaves one register's scan enable untimed
set_false_path -to [get_pins data_reg/SCE]
