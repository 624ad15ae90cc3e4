library(case_ram) {
    time_unit : "1ns";
    cell(case_ram) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power(){
                rise_power(scalar) {
                    values ("1.0")
                }
        }
    }
