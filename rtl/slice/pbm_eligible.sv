// ----------------------------------------------------------------------------
// pbm_eligible.sv  Eligible segment and droppable packet of a queue
// ----------------------------------------------------------------------------

// The eligible segment is the first behind the last external descriptor, or
// with none the segment two places behind the head. It is never the tail.
// Without an external descriptor the segment must start a packet unless the
// queue has no request waiting, because a restore carries whole packets and
// a packet split between the head segments and a block would leave a gap.
// A queue that still holds a stale descriptor is not evicted until the
// dequeue has passed it. A dropped packet can continue behind a stale block,
// and its rest must stay where the dequeue discards it.
module pbm_eligible (
  input  logic [4:0] count,
  input  logic [3:0] head,
  input  logic       tail_external,
  input  logic       has_packets,
  input  logic       has_externals,
  input  logic [3:0] external_last,
  input  logic [3:0] holes,
  input  logic       front_ends,
  input  logic       quiet,
  input  logic       stale,
  input  logic       blocked,
  output logic       evictable,
  output logic [3:0] victim_slot,
  output logic       droppable
);

  logic [3:0] offset;
  logic [4:0] reach;

  // Behind holes the victim must lie where a merge commits, holes + 4 places
  // behind the head, since the order cannot tell whether the top appends or
  // opens a block. Holes left after the head passed the last block thus keep
  // the queue from eviction until the dequeue has skipped them.
  assign reach       = (holes == 4'd0) ? 5'd2 : {1'b0, holes} + 5'd4;
  assign offset      = has_externals ? external_last + 4'd1 - head : 4'd2;
  assign victim_slot = head + offset;
  assign evictable   = ({1'b0, offset} >= reach) && ({1'b0, offset} + 5'd2 <= count) && (has_externals || front_ends || quiet) && !stale;
  assign droppable   = has_packets && (count != 5'd0) && !tail_external && !blocked;

endmodule
