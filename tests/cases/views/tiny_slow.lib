library (tiny_slow) {
  type ("data_in") {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
  }
  cell ("tiny") {
    pin ("clk_noc") {
      direction : input ;
      clock : true ;
    }
    bus ("data_in") {
      bus_type : data_in ;
      direction : input ;
      pin ("data_in[1]") {
        timing () {
          related_pin : "clk_noc" ;
        }
      }
    }
    pin ("data_out") {
      direction : output ;
      timing () {
        related_pin : "clk_noc" ;
      }
    }
  }
}
