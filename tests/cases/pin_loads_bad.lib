/* ------------------------------------------------------------------------- */
/* pin_loads_bad.lib  partition view with a scan enable over 10 fF           */
/* ------------------------------------------------------------------------- */

/* The loads are those of release 1.2 at SS, where scan_en met its buffer   */
/* tree 142 um from the pin. Only scan_en may fail: cfg_addr[2] is under    */
/* the limit, and rsp_valid is an output, which the check does not judge.   */

library (mfc_partition_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";

  cell ("mfc_partition") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.1327;
    }
    pin("scan_en") {
      direction : input;
      capacitance : 32.8036;
    }
    pin("cfg_addr[2]") {
      direction : input;
      capacitance : 9.0377;
    }
    pin("cmd_key[0]") {
      direction : input;
      capacitance : 0.9085;
    }
    pin("rsp_valid") {
      direction : output;
      capacitance : 14.9257;
    }
  }
}
