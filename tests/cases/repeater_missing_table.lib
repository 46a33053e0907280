library ("repeater_missing_table") {
    time_unit : "1ns";
    capacitive_load_unit (1.0, "pf");
    slew_lower_threshold_pct_rise : 20.0;
    slew_upper_threshold_pct_rise : 80.0;
    lu_table_template ("del_2_2") {
        variable_1 : "input_net_transition";
        variable_2 : "total_output_net_capacitance";
        index_1 ("0.05, 0.5");
        index_2 ("0.01, 0.2");
    }
    /* cell_fall is left out on purpose */
    cell ("sky130_fd_sc_hd__buf_4") {
        pin ("A") {
            direction : "input";
            capacitance : 0.0025;
        }
        pin ("X") {
            direction : "output";
            timing () {
                related_pin : "A";
                cell_rise ("del_2_2") {
                    values ("0.15, 0.50", \
                            "0.25, 0.60");
                }
                rise_transition ("del_2_2") {
                    values ("0.05, 0.60", "0.10, 0.65");
                }
                fall_transition ("del_2_2") {
                    values ("0.05, 0.40", "0.10, 0.45");
                }
            }
        }
    }
}
