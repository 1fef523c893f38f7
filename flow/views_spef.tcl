read_db $::env(VIEWS_ODB)

# EXTRACTION
# The rules hold a single process corner, so the slow and fast files are the same extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set files $::env(VIEWS_SPEF)
write_spef [lindex $files 0].tmp
foreach copy [lrange $files 1 end] {
  file copy -force [lindex $files 0].tmp $copy
}
file rename -force [lindex $files 0].tmp [lindex $files 0]
