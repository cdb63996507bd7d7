library (cells_small) {
    time_unit : "1ps";
    leakage_power_unit : "1pW";
    cell (BUFx2_ASAP7_75t_R) {
        area : 0.10206;
        pin (A) {
            direction : input;
            capacitance : 0.5;
        }
        pin (Y) {
            direction : output;
            function : "A";
        }
    }
    cell (BUFx4_ASAP7_75t_R) {
        area : 0.1458;
        pin (A) {
            direction : input;
        }
        pin (Y) {
            direction : output;
            function : "A";
        }
    }
    cell (INVx1_ASAP7_75t_R) {
        area : 0.04374;
        pin (A) {
            direction : input;
        }
        pin (Y) {
            direction : output;
            function : "!A";
        }
    }
    cell (AND2x2_ASAP7_75t_R) {
        area : 0.08748;
        pin (A) {
            direction : input;
        }
        pin (B) {
            direction : input;
        }
        pin (Y) {
            direction : output;
            function : "(A * B)";
        }
    }
    cell (TIELOx1_ASAP7_75t_R) {
        area : 0.04374;
        pin (L) {
            direction : output;
            function : "0";
        }
    }
    cell (DFFHQNx1_ASAP7_75t_R) {
        area : 0.2916;
        ff (IQN,IQNN) {
            clocked_on : "CLK";
            next_state : "!D";
        }
        pin (CLK) {
            clock : true;
            direction : input;
        }
        pin (D) {
            direction : input;
        }
        pin (QN) {
            direction : output;
            function : "IQN";
        }
    }
    cell (ICGx1_ASAP7_75t_R) {
        area : 0.2916;
        clock_gating_integrated_cell : "latch_posedge";
        latch (IQ,IQN) {
            enable : "!CLK";
            data_in : "ENA";
        }
        pin (CLK) {
            clock : true;
            clock_gate_clock_pin : true;
            direction : input;
        }
        pin (ENA) {
            clock_gate_enable_pin : true;
            direction : input;
        }
        pin (GCLK) {
            clock_gate_out_pin : true;
            direction : output;
            state_function : "CLK * IQ";
        }
    }
}
