// Flush timing rules of the input FIFO, one side of the handshake at a time
//
// Each side keeps request, flushed and acknowledge. Its reset pin sets request and
// clears the other two at once, and holds the side until the second edge of its own
// clock after the release. From the third edge on the side acts on the other side's
// bits as they leave two flops, which sample them as they were before the edge.

package rsc_flush_model;

  typedef struct {
    bit request;
    bit flushed;
    bit acknowledge;
    bit in_reset;
    int edges_since_release;
    bit [1:0] first_flop;
    bit [1:0] second_flop;
  } side_t;

  function automatic side_t idle_side();
    side_t side;
    side.request = 1'b0;
    side.flushed = 1'b0;
    side.acknowledge = 1'b0;
    side.in_reset = 1'b0;
    side.edges_since_release = 3;
    side.first_flop = '0;
    side.second_flop = '0;
    return side;
  endfunction

  function automatic void reset_side(inout side_t side);
    side.request = 1'b1;
    side.flushed = 1'b0;
    side.acknowledge = 1'b0;
    side.in_reset = 1'b1;
    side.edges_since_release = 0;
    side.first_flop = '0;
    side.second_flop = '0;
  endfunction

  function automatic bit side_held(side_t side);
    return side.in_reset || side.edges_since_release < 3;
  endfunction

  // All three bits low and the side running
  function automatic bit side_idle(side_t side);
    return !side_held(side) && !side.request && !side.flushed && !side.acknowledge;
  endfunction

  function automatic side_t step_side(side_t side, side_t other);
    side_t next;
    bit seen_request;
    bit seen_acknowledge;
    next = side;
    if (side.in_reset) begin
      return next;
    end
    next.edges_since_release = side.edges_since_release + 1;
    if (next.edges_since_release < 3) begin
      return next;
    end
    {seen_request, seen_acknowledge} = side.second_flop;
    next.second_flop = side.first_flop;
    next.first_flop = {other.request, other.acknowledge};
    next.request = side.request && !side.flushed;
    next.flushed = side.request ? (side.flushed || seen_acknowledge) : (side.flushed && seen_acknowledge);
    next.acknowledge = seen_request;
    return next;
  endfunction

endpackage
