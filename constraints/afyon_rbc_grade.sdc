# speed grades
# The 115 MHz grade is the default. The 130 MHz grade is chosen by AFYON_RBC_GRADE=130, as a Tcl
# variable (the sign-off modes' vars) or in the environment (the flow).
set rbc_grade 115
if {[info exists ::AFYON_RBC_GRADE]} {
    set rbc_grade $::AFYON_RBC_GRADE
} elseif {[info exists ::env(AFYON_RBC_GRADE)]} {
    set rbc_grade $::env(AFYON_RBC_GRADE)
}

# periods and setup uncertainties; clk_nand is clk_core divided by two in the SoC
switch -- $rbc_grade {
    115 {
        set core_period 8.695
        set nand_period 17.39
        set core_setup_uncertainty 0.261
        set nand_setup_uncertainty 0.522
    }
    130 {
        set core_period 7.692
        set nand_period 15.384
        set core_setup_uncertainty 0.231
        set nand_setup_uncertainty 0.462
    }
    default {
        error "no speed grade $rbc_grade"
    }
}

# the 0.1 ns that the two clock pins may differ by in the SoC tree, on top of the capturing clock's
set core_to_nand_setup_uncertainty [format %.3f [expr {$nand_setup_uncertainty + 0.1}]]
set nand_to_core_setup_uncertainty [format %.3f [expr {$core_setup_uncertainty + 0.1}]]
