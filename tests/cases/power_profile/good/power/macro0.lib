library(fakeregfile_128x64) {
    time_unit : "1ns";
    type (fakeregfile_128x64_DATA) {
        base_type : array ;
        data_type : bit ;
        bit_width : 2;
        bit_from : 1;
        bit_to : 0 ;
        downto : true ;
    }
cell(fakeregfile_128x64) {
    area : 275.188;
    interface_timing : true;
    memory() {
        type : ram;
        address_width : 2;
        word_width : 2;
    }
    pin(rclk)   {
        direction : input;
        clock : true;
    }
    pin(wclk)   {
        direction : input;
        clock : true;
    }
    pin(ren_in) {
        direction : input;
    }
    bus(raddr_in) {
        bus_type : fakeregfile_128x64_DATA;
        direction : input;
    }
    bus(rdata_out) {
        bus_type : fakeregfile_128x64_DATA;
        direction : output;
        pin(rdata_out[0]) {
            max_capacitance : 0.5;
        }
    }
}
}
