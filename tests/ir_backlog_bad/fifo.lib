library(fifo) {
    time_unit : "1ns";
    voltage_unit : "1V";
    current_unit : "1uA";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    nom_voltage : 0.7;
    default_operating_conditions : tt_1.0_25.0;
    power_lut_template(clock_energy) {
        variable_1 : input_transition_time;
            index_1 ("1000, 1001");
    }
cell(fifo) {
    area : 275.188;
    /* both ports clocked */
    pin(rclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.345, 1.345")
            }
        }
    }
    pin(wclk) {
        direction : input;
        clock : true;
        internal_power() {
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.300, 1.345")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("1.345, \
                         1.345")
            }
        }
    }
    pin(wen_in) {
        direction : input;
        capacitance : 0.005;
        internal_power() {
            rise_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("0.013, 0.013")
            }
            fall_power(clock_energy) {
                index_1 ("0.009, 0.227");
                values ("0.013, 0.013")
            }
        }
    }
}
}
