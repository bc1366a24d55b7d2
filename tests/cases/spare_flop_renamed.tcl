# The first spare flop renamed outside the spare prefix
read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst spare_0_0]
if {$inst eq "NULL" || ![string match DFF* [[$inst getMaster] getName]]} {
  error "no spare flop spare_0_0 in $::env(DATABASE)"
}
$inst rename extra_0_0
write_db $::env(OUT)
