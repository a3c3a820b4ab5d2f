# Instances of a database, one a line, with their masters
read_db $::env(ODB_FILE)
set out [open $::env(INSTANCE_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $out "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
close $out
