# The DRC report of the routing after the ECO stage, read by the procedure that stops the route and ECO stages:
# a missing or unreadable report, or a violation in it, fails.
source [file join [file dirname [info script]] .. flow checks.tcl]
set report [lindex $argv 0]
if {[catch {route_violations $report} count]} {
    puts "route report: FAIL, $count"
    exit 1
}
if {$count} {
    puts "route report: FAIL, $count violations in $report"
    exit 1
}
puts "route report: PASS, no violation in $report"
