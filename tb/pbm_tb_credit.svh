// ----------------------------------------------------------------------------
// pbm_tb_credit.svh  Credit return check of the dequeue ports
// ----------------------------------------------------------------------------

  // cycles from a return point to the credit at the north pins
  localparam int     CREDIT_EMPTY_DELAY = 5;
  localparam int     CREDIT_BEAT_DELAY  = 2;
  localparam int     CREDIT_CUT_DELAY   = 3;
  localparam longint CREDIT_OPEN        = 64'h3FFF_FFFF_FFFF_FFFF;

  // A request whose return point the pins do not show exactly is given a
  // window, from its earliest point to its latest.
  typedef struct {
    longint request;
    longint earliest;
    longint latest;
  } credit_window_t;

  longint         credit_judged    [SLICES];
  int             credit_waiting   [SLICES];
  int             credit_early     [SLICES];
  int             credit_late      [SLICES];
  bit             credit_grant     [SLICES];
  int             credit_granting  [SLICES];
  int             credit_requests  [SLICES];
  int             credit_pulses    [SLICES];
  longint         credit_restored  [SLICES];
  longint         credit_open      [SLICES][$];
  credit_window_t credit_window    [SLICES][$];
  int             credit_due       [longint];
  bit             credit_pulse     [longint];
  bit             credit_rail_dropped;
  logic           credit_power_last;

  // run totals over all slices
  int             credit_total_empty;
  int             credit_total_beat;
  int             credit_total_window;
  int             credit_backlog_max;

  function automatic longint credit_key(int s, longint t);
    return t * SLICES + longint'(s);
  endfunction

  task automatic credit_reset();
    for (int s = 0; s < SLICES; s++) begin
      credit_judged[s]   = cycle;
      credit_waiting[s]  = 0;
      credit_early[s]    = 0;
      credit_late[s]     = 0;
      credit_grant[s]    = 1'b1;
      credit_granting[s] = 0;
      credit_requests[s] = 0;
      credit_pulses[s]   = 0;
      credit_restored[s] = -1;
      credit_open[s].delete();
      credit_window[s].delete();
    end
    credit_due.delete();
    credit_pulse.delete();
    credit_rail_dropped = 1'b0;
  endtask

  // ==========================================================================
  // Events seen at the ports
  // ==========================================================================

  // Once the rail has gone off, a request answered with no beat may have
  // been dropped at a stale block, whose credit returns when the request is
  // served. Only a core reset clears the stale blocks.
  task automatic credit_rail_watch();
    if ((credit_power_last === 1'b1 && evt_pwr_good === 1'b0) || iso_requested)
      credit_rail_dropped = 1'b1;
    credit_power_last = evt_pwr_good;
  endtask

  // A pulse sampled with the request came too late to pay for it.
  task automatic credit_request(int s, longint t);
    int paid;
    paid = credit_pulses[s] - int'(credit_pulse.exists(credit_key(s, t)));
    credit_open[s].push_back(t);
    credit_requests[s]++;
    if (credit_requests[s] > paid)
      fail($sformatf("slice %0d request at cycle %0d makes %0d outstanding, more than %0d", s, t,
                     credit_requests[s] + CREDITS - paid, CREDITS));
  endtask

  task automatic credit_seen(int s);
    credit_pulse[credit_key(s, cycle)] = 1'b1;
    credit_pulses[s]++;
  endtask

  task automatic credit_resolve(int s, longint t, longint earliest, longint latest);
    int found;
    found = -1;
    foreach (credit_open[s][i])
      if (found < 0 && credit_open[s][i] == t)
        found = i;
    if (found < 0) begin
      fail($sformatf("slice %0d request at cycle %0d answered twice or never seen", s, t));
      return;
    end
    credit_open[s].delete(found);
    if (earliest <= credit_judged[s]) begin
      fail($sformatf("slice %0d credit of the request at cycle %0d due at cycle %0d, already judged to cycle %0d",
                     s, t, earliest, credit_judged[s]));
      return;
    end
    if (earliest == latest)
      credit_due[credit_key(s, earliest)]++;
    else
      credit_window[s].push_back('{request: t, earliest: earliest, latest: latest});
    if (earliest != latest)
      credit_total_window++;
    else if (earliest == t + CREDIT_EMPTY_DELAY)
      credit_total_empty++;
    else
      credit_total_beat++;
  endtask

  task automatic credit_no_beat(int s, longint t);
    if (credit_rail_dropped)
      credit_resolve(s, t, t + CREDIT_EMPTY_DELAY, cycle + CREDIT_BEAT_DELAY);
    else
      credit_resolve(s, t, t + CREDIT_EMPTY_DELAY, t + CREDIT_EMPTY_DELAY);
  endtask

  // A restored packet returns its credit with the last beat of its first
  // block, which the pins do not mark, so its end of packet closes the window.
  task automatic credit_served(int s, longint t, bit restored);
    if (restored) begin
      credit_resolve(s, t, cycle + CREDIT_BEAT_DELAY, CREDIT_OPEN);
      credit_restored[s] = t;
    end else begin
      credit_resolve(s, t, cycle + CREDIT_BEAT_DELAY, cycle + CREDIT_BEAT_DELAY);
      credit_restored[s] = -1;
    end
  endtask

  task automatic credit_close(int s, longint latest);
    if (credit_restored[s] < 0)
      return;
    foreach (credit_window[s][i])
      if (credit_window[s][i].request == credit_restored[s] && credit_window[s][i].latest > latest)
        credit_window[s][i].latest = latest;
    credit_restored[s] = -1;
  endtask

  task automatic credit_packet_end(int s);
    credit_close(s, cycle + CREDIT_BEAT_DELAY);
  endtask

  task automatic credit_packet_cut(int s);
    credit_close(s, cycle + CREDIT_CUT_DELAY);
  endtask

  // ==========================================================================
  // Pulses against the return points
  // ==========================================================================

  // Credits due leave one per cycle in the order they fall due. A pulse
  // that no due credit explains takes the open window that closes first.
  // A credit found early or late is failed once and then set against the
  // credit or pulse that it lacked, so one fault gives one failure.
  task automatic credit_judge(int s, longint t);
    longint key;
    bit     pulse;
    int     pick;
    key = credit_key(s, t);
    if (credit_due.exists(key)) begin
      credit_waiting[s] += credit_due[key];
      credit_due.delete(key);
    end
    for (int i = credit_window[s].size() - 1; i >= 0; i--)
      if (credit_window[s][i].latest <= t) begin
        credit_waiting[s]++;
        credit_window[s].delete(i);
      end
    while (credit_early[s] > 0 && credit_waiting[s] > 0) begin
      credit_early[s]--;
      credit_waiting[s]--;
    end
    pulse = credit_pulse.exists(key);
    if (pulse)
      credit_pulse.delete(key);

    if (pulse && credit_waiting[s] == 0 && credit_grant[s]) begin
      credit_waiting[s]  = CREDITS;
      credit_granting[s] = CREDITS;
      credit_grant[s]    = 1'b0;
    end else if (pulse && credit_waiting[s] == 0) begin
      pick = -1;
      foreach (credit_window[s][i])
        if (credit_window[s][i].earliest <= t &&
            (pick < 0 || credit_window[s][i].latest < credit_window[s][pick].latest))
          pick = i;
      if (credit_late[s] > 0) begin
        credit_late[s]--;
        pulse = 1'b0;
      end else if (pick >= 0) begin
        credit_waiting[s] = 1;
        credit_window[s].delete(pick);
      end else begin
        fail($sformatf("slice %0d credit at cycle %0d matches no request at its return point", s, t));
        credit_early[s]++;
        pulse = 1'b0;
      end
    end

    if (credit_waiting[s] - credit_granting[s] > credit_backlog_max)
      credit_backlog_max = credit_waiting[s] - credit_granting[s];
    if (!pulse && credit_waiting[s] > 0) begin
      fail($sformatf("slice %0d credit due by cycle %0d not returned (%0d due)", s, t, credit_waiting[s]));
      credit_late[s]   += credit_waiting[s];
      credit_waiting[s] = 0;
    end
    if (pulse && credit_waiting[s] > 0)
      credit_waiting[s]--;
    if (pulse && credit_granting[s] > 0)
      credit_granting[s]--;
  endtask

  // A cycle is judged once no open request can still fall due in it.
  task automatic credit_step(int s);
    longint horizon;
    if (core_rst_n !== 1'b1 || finished)
      return;
    horizon = cycle;
    foreach (credit_open[s][i])
      if (credit_open[s][i] + CREDIT_EMPTY_DELAY - 1 < horizon)
        horizon = credit_open[s][i] + CREDIT_EMPTY_DELAY - 1;
    while (credit_judged[s] < horizon) begin
      credit_judge(s, credit_judged[s] + 1);
      credit_judged[s]++;
    end
  endtask

  task automatic credit_finish(int s);
    credit_step(s);
    if (credit_open[s].size() > 0)
      fail($sformatf("slice %0d ends with %0d requests never answered", s, credit_open[s].size()));
    foreach (credit_window[s][i])
      fail($sformatf("slice %0d no credit for the request at cycle %0d", s, credit_window[s][i].request));
    if (credit_waiting[s] > 0)
      fail($sformatf("slice %0d ends with %0d due credits not returned", s, credit_waiting[s]));
    if (credit_grant[s])
      fail($sformatf("slice %0d never granted its credits", s));
  endtask
