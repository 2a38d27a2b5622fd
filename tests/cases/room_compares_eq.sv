// Equivalence of cut_mid's room compares with the same compares over all
// 32 bits (room_compares_ref), for every room: `make room-proof` asks the
// SAT solver of Yosys for a room where the window bytes, the spare bytes or
// the window flag of cut_mid differ from those the 32-bit compares give.
module room_compares_eq
  import tlsr_pkg::*;
  import ctrl_pkg::*;
(
  input  logic [31:0] room,
  output logic        ok
);
  cut_p_t    p;
  cut_a_t    a;
  flow_row_t row;
  logic [2:0] r;
  logic [RING_W:0] low;

  always_comb begin
    p = '0;
    p.room = room;
    row = '0;
    a = cut_mid(row, p);
    r = room_compares_ref(room);
    low = room[RING_W:0] - (RING_W+1)'(OVERHEAD);
    ok = a.has_window == !r[2] &&
         a.wbytes == (r[2] ? '0 : r[1] ? LEN_W'(REC_MAX) : LEN_W'(low)) &&
         a.spare == (r[2] ? '0 : r[0] ? '1 : low);
  end
endmodule
