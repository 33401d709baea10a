# Power of a level on simulated activity

source [file join [file dirname [info script]] load_level.tcl]

# Read each run's activity under its scope and write the power by cell group
foreach {run scope activity report} $::env(CHECK_ACTIVITY) {
    puts "check: run $run scope $scope"
    read_saif -scope $scope $activity
    report_power -digits 4
    report_power -digits 4 -format json > $report
}
puts "check: done"
