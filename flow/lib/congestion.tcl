# congestion estimate of a placed database by global routing, which is not saved
source flow/lib/open.tcl

load_stage place
proc route {} {
  global out_dir
  global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $out_dir/reports/congestion.rpt
}
tee -file $out_dir/reports/global_route.txt route
set channel [open $out_dir/reports/global_route.txt]
set text [read $channel]
close $channel
set lines [lsearch -all -inline -regexp [split $text \n] {^(M[0-9]|Total)\s}]
report_to congestion.txt {
  puts [join $::lines \n]
}
