# Bank 2's latest output 5 ps past its budget in a copy of a flat budgets.rpt; every other figure kept
$1 == "u_bank2" { $5 = "-5.0" }
{ print }
