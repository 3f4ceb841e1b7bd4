-- =============================================================================
-- pipeline.m  arbiter pick-and-update loop, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes and scaled timing, in ctl_clk cycles
-- -----------------------------------------------------------------------------

const
  BANKS      : 2;
  ROWS       : 2;
  T_RRD      : 2;
  T_PPD      : 2;
  T_CCD      : 4;
  T_RCD      : 2;
  T_RP       : 2;
  T_WTR      : 3;
  T_RTW      : 3;
  T_PBR2PBR  : 3;
  T_RFCPB    : 3;
  T_MAX      : 4;
  T_REFI     : 16;
  FORCE_AT   : 6;
  URGENT_AT  : 8;
  AGE_CAP    : 2;
  WAIT_LIMIT : 10;

-- -----------------------------------------------------------------------------
-- Variant switches
-- -----------------------------------------------------------------------------

  NO_TWO_PART_MASK   : false;
  NO_OWN_MASK        : false;
  NO_ACT_REFPB_MASK  : false;
  NO_PRE_MASK        : false;
  NO_SLOT_RULE       : false;
  NO_DIRECTION_RULE  : false;
  NO_REFRESH_FORCE   : false;
  FORCE_ABOVE_COLUMNS : false;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  BankIndex : 0..BANKS-1;
  RowIndex  : 0..ROWS-1;

  -- candidate BANKS is the refresh scheduler, BANKS+1 stands for no issue
  Candidate : 0..BANKS;
  Pick      : 0..BANKS+1;

  Timer     : 0..T_MAX;
  Since     : 0..T_MAX;
  Wait      : 0..WAIT_LIMIT+1;
  Postponed : 0..URGENT_AT+1;

  -- arrival choice: 0 none, 1+2r read of row r, 2+2r write of row r
  Arrival   : 0..2*ROWS;

  Command : enum { NOP, ACT, PRE, RD, WR, REFPB, ZQSTART };

  Bank : record
    open     : boolean;
    open_row : RowIndex;
    valid    : boolean;
    write    : boolean;
    row      : RowIndex;
    columns  : 0..2;
    wait     : Wait;
    t_rcd    : Timer;
    t_rp     : Timer;
    t_rfc    : Timer;
  end;

  DeviceBank : record
    since_act : Since;
    since_pre : Since;
    since_ref : Since;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  cycle_phase    : 0..3;
  arrivals       : boolean;
  bank           : array [BankIndex] of Bank;

  cand_ready     : array [Candidate] of boolean;
  cand           : array [Candidate] of Command;
  last_command   : Command;
  last_candidate : Candidate;

  t_rrd          : Timer;
  t_ppd          : Timer;
  t_ccd          : Timer;
  t_wtr          : Timer;
  t_rtw          : Timer;
  t_pbr          : Timer;
  write_dir      : boolean;
  first_older    : boolean;

  postponed      : Postponed;
  refresh_timer  : 0..T_REFI-1;
  refresh_bank   : BankIndex;
  zq_due         : boolean;

  device         : array [BankIndex] of DeviceBank;
  since_act      : Since;
  since_ref      : Since;
  since_pre      : Since;
  since_col      : Since;
  since_rd       : Since;
  since_wr       : Since;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function two_part(c: Command): boolean;
begin
  return c = ACT | c = RD | c = WR;
end;

function column(c: Command): boolean;
begin
  return c = RD | c = WR;
end;

function count_down(t: Timer): Timer;
begin
  if t > 0 then
    return t - 1;
  end;
  return 0;
end;

function count_up(s: Since): Since;
begin
  if s < T_MAX then
    return s + 1;
  end;
  return T_MAX;
end;

function forced(b: BankIndex): boolean;
begin
  return !NO_REFRESH_FORCE & refresh_bank = b & postponed >= FORCE_AT;
end;

function hit(b: BankIndex): boolean;
begin
  return bank[b].valid & bank[b].open & bank[b].open_row = bank[b].row;
end;

-- Only the first bank counts its wait to the limit, the other stops at the
-- age cap. The banks are symmetric, and arrival order is kept in first_older.
function wait_top(b: BankIndex): Wait;
begin
  if b = 0 then
    return WAIT_LIMIT;
  end;
  return AGE_CAP - 1;
end;

function aged(b: BankIndex): boolean;
begin
  return bank[b].valid & bank[b].wait >= AGE_CAP;
end;

-- -----------------------------------------------------------------------------
-- Candidate of each bank, before timers
-- -----------------------------------------------------------------------------

-- A line that has started its first column command finishes the second one,
-- even under refresh force, so the two BL16 of a line are never split by a PRE.
function bank_command(b: BankIndex): Command;
begin
  if bank[b].valid & bank[b].columns = 1 then
    return bank[b].write ? WR : RD;
  end;
  if forced(b) then
    return bank[b].open ? PRE : NOP;
  end;
  if !bank[b].valid then
    return NOP;
  end;
  if !bank[b].open then
    return ACT;
  end;
  if bank[b].open_row != bank[b].row then
    return PRE;
  end;
  return bank[b].write ? WR : RD;
end;

function refresh_command(): Command;
begin
  if postponed >= URGENT_AT then
    return REFPB;
  end;
  if zq_due then
    return ZQSTART;
  end;
  if postponed > 0 then
    return REFPB;
  end;
  return NOP;
end;

-- Column timers met within k cycles, seen from the registered state.
function column_due(k: 1..2): boolean;
begin
  return exists b: BankIndex do
           hit(b) & bank[b].t_rcd <= k & t_ccd <= k
           & (bank[b].write ? t_rtw <= k : t_wtr <= k)
         end;
end;

-- -----------------------------------------------------------------------------
-- Ready bits for the coming cycle, from the registered state
-- -----------------------------------------------------------------------------

-- Computed during a cycle, so they cannot see that cycle's own issue.
function ready_next(c: Candidate; k: Command): boolean;
var slot_free: boolean;
begin
  switch k
  case NOP:
    return false;
  case ACT:
    if NO_SLOT_RULE then
      slot_free := true;
    elsif cycle_phase % 2 = 1 then
      slot_free := !column_due(1);
    else
      slot_free := !column_due(2);
    end;
    return bank[c].t_rp <= 1 & bank[c].t_rfc <= 1 & t_rrd <= 1 & slot_free;
  case PRE:
    return t_ppd <= 1;
  case RD:
    return cycle_phase % 2 = 1 & bank[c].t_rcd <= 1 & t_ccd <= 1 & t_wtr <= 1;
  case WR:
    return cycle_phase % 2 = 1 & bank[c].t_rcd <= 1 & t_ccd <= 1 & t_rtw <= 1;
  case REFPB:
    return !bank[refresh_bank].open & bank[refresh_bank].t_rp <= 1
           & bank[refresh_bank].t_rfc <= 1 & t_pbr <= 1 & t_rrd <= 1;
  case ZQSTART:
    return true;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Arbiter select
-- -----------------------------------------------------------------------------

function masked(c: Candidate): boolean;
begin
  if last_command = NOP then
    return false;
  end;
  if !NO_TWO_PART_MASK & two_part(last_command) then
    return true;
  end;
  if !NO_OWN_MASK & last_candidate = c then
    return true;
  end;
  if !NO_ACT_REFPB_MASK & (last_command = ACT | last_command = REFPB)
     & (cand[c] = ACT | cand[c] = REFPB) then
    return true;
  end;
  if !NO_PRE_MASK & last_command = PRE & cand[c] = PRE then
    return true;
  end;
  return false;
end;

-- An aged column candidate of the other direction holds back this direction.
function direction_masked(c: Candidate): boolean;
begin
  if NO_DIRECTION_RULE | c = BANKS | !column(cand[c]) then
    return false;
  end;
  return (cand[c] = WR) = write_dir
         & exists b: BankIndex do
             column(cand[b]) & (cand[b] = WR) != write_dir & aged(b)
           end;
end;

function eligible(c: Candidate): boolean;
begin
  return cand_ready[c] & !masked(c) & !direction_masked(c);
end;

function urgent(): boolean;
begin
  return cand[BANKS] = REFPB & postponed >= URGENT_AT;
end;

-- Column commands rank above row commands. Within each class a bank under
-- refresh force ranks first, because its PRE has no entry stamp of its own
-- and would otherwise lose to younger traffic, then age decides.
function outranks(b: BankIndex; c: BankIndex): boolean;
begin
  if FORCE_ABOVE_COLUMNS & forced(b) != forced(c) then
    return forced(b);
  end;
  if column(cand[b]) != column(cand[c]) then
    return column(cand[b]);
  end;
  if forced(b) != forced(c) then
    return forced(b);
  end;
  return (b = 0) = first_older;
end;

-- The refresh candidate's stamp is the time its oldest postponed REFpb fell
-- due. Below the force level it is taken as younger than every entry, from
-- there on as older, and at the urgent level it outranks all. Below the
-- urgent level it is a row command, so column commands rank above it.
function refresh_over(b: BankIndex): boolean;
begin
  return urgent() | (postponed >= FORCE_AT & (FORCE_ABOVE_COLUMNS | !column(cand[b])));
end;

-- The refresh candidate where it outranks every eligible bank, else the bank
-- that no other eligible bank outranks, else nothing.
function legal_pick(w: Pick): boolean;
begin
  if w = BANKS+1 then
    return forall c: Candidate do !eligible(c) end;
  end;
  if !eligible(w) then
    return false;
  end;
  if w = BANKS then
    return forall b: BankIndex do !eligible(b) | refresh_over(b) end;
  end;
  if eligible(BANKS) & refresh_over(w) then
    return false;
  end;
  return forall b: BankIndex do b = w | !eligible(b) | !outranks(b, w) end;
end;

-- -----------------------------------------------------------------------------
-- Device checks on the issued command
-- -----------------------------------------------------------------------------

procedure device_check(c: Command; b: BankIndex; even: boolean);
begin
  assert !two_part(last_command) "CA slot collision with a second command part";
  switch c
  case ACT:
    assert !bank[b].open "ACT to an open bank";
    assert since_act >= T_RRD "tRRD violated by ACT";
    assert since_ref >= T_RRD "tRRD violated by ACT after REFpb";
    assert device[b].since_pre >= T_RP "tRP violated by ACT";
    assert device[b].since_ref >= T_RFCPB "tRFCpb violated by ACT";
  case PRE:
    assert bank[b].open "PRE to a closed bank";
    assert since_pre >= T_PPD "tPPD violated";
  case RD, WR:
    assert even "column command in an odd cycle";
    assert hit(b) "column command without its row open";
    assert device[b].since_act >= T_RCD "tRCD violated";
    assert since_col >= T_CCD "tCCD violated";
    if c = RD then
      assert since_wr >= T_WTR "tWTR violated";
    else
      assert since_rd >= T_RTW "tRTW violated";
    end;
  case REFPB:
    assert postponed > 0 "REFpb with no refresh postponed";
    assert !bank[b].open "REFpb to an open bank";
    assert since_ref >= T_PBR2PBR "tpbR2pbR violated";
    assert since_act >= T_RRD "tRRD violated by REFpb after ACT";
    assert device[b].since_pre >= T_RP "tRP violated by REFpb";
    assert device[b].since_ref >= T_RFCPB "tRFCpb violated by REFpb";
  case ZQSTART:
    assert zq_due "ZQCAL START with no calibration due";
  end;
end;

-- -----------------------------------------------------------------------------
-- One ctl_clk cycle
-- -----------------------------------------------------------------------------

ruleset w: Pick do
  rule "cycle"
    !arrivals & legal_pick(w)
  ==>
  var even     : boolean;
      issued   : Command;
      target   : BankIndex;
      next_cmd : array [Candidate] of Command;
      next_rdy : array [Candidate] of boolean;
      due      : array [BankIndex] of boolean;
  begin
    even := cycle_phase % 2 = 0;
    if w = BANKS+1 then
      issued := NOP;
    else
      issued := cand[w];
    end;
    if w < BANKS then
      target := w;
    else
      target := refresh_bank;
    end;

    -- due column command kept out of its slot
    for b: BankIndex do
      due[b] := even & column(cand[b]) & hit(b)
                & device[b].since_act >= T_RCD & since_col >= T_CCD
                & (bank[b].write ? since_rd >= T_RTW : since_wr >= T_WTR)
                & !direction_masked(b);
    end;
    if !column(issued) then
      -- the slot rule is decided a cycle ahead, so an entry younger than that is not protected
      assert !two_part(last_command) | column(last_command)
             | forall b: BankIndex do !due[b] | bank[b].wait < 2 end
             "column slot taken by the second part of ACT";
      assert issued != ACT
             | forall b: BankIndex do !due[b] | bank[b].wait < 1 end
             "column slot taken by the first part of ACT";
      assert issued != NOP | two_part(last_command)
             | forall b: BankIndex do !due[b] end
             "due column command not ready";
      -- below eight postponed no command at all takes a due column slot
      assert issued = NOP | urgent() | forall b: BankIndex do !due[b] end
             "column slot taken by a one-part command";
    end;

    -- ready bits for the next cycle, before this cycle's issue is seen
    for c: Candidate do
      if c = BANKS then
        next_cmd[c] := refresh_command();
      else
        next_cmd[c] := bank_command(c);
      end;
      next_rdy[c] := ready_next(c, next_cmd[c]);
    end;

    -- issue and device checks
    if issued != NOP then
      device_check(issued, target, even);
      switch issued
      case ACT:
        bank[target].open := true;
        bank[target].open_row := bank[target].row;
        device[target].since_act := 0;
        since_act := 0;
      case PRE:
        bank[target].open := false;
        undefine bank[target].open_row;
        device[target].since_pre := 0;
        since_pre := 0;
      case RD, WR:
        bank[target].columns := bank[target].columns - 1;
        if bank[target].columns = 0 then
          bank[target].valid := false;
          undefine bank[target].write;
          undefine bank[target].row;
          bank[target].wait := 0;
        end;
        since_col := 0;
        write_dir := issued = WR;
        if issued = WR then
          since_wr := 0;
        else
          since_rd := 0;
        end;
      case REFPB:
        postponed := postponed - 1;
        device[target].since_ref := 0;
        since_ref := 0;
        refresh_bank := (refresh_bank + 1) % BANKS;
      case ZQSTART:
        zq_due := false;
      end;
    end;

    -- timers count down, or load for the issued command
    for b: BankIndex do
      if !(issued = ACT & target = b) then
        bank[b].t_rcd := count_down(bank[b].t_rcd);
      else
        bank[b].t_rcd := T_RCD - 1;
      end;
      if !(issued = PRE & target = b) then
        bank[b].t_rp := count_down(bank[b].t_rp);
      else
        bank[b].t_rp := T_RP - 1;
      end;
      if !(issued = REFPB & target = b) then
        bank[b].t_rfc := count_down(bank[b].t_rfc);
      else
        bank[b].t_rfc := T_RFCPB - 1;
      end;
      device[b].since_act := count_up(device[b].since_act);
      device[b].since_pre := count_up(device[b].since_pre);
      device[b].since_ref := count_up(device[b].since_ref);
    end;
    t_rrd := (issued = ACT | issued = REFPB) ? T_RRD - 1 : count_down(t_rrd);
    t_ppd := issued = PRE ? T_PPD - 1 : count_down(t_ppd);
    t_ccd := column(issued) ? T_CCD - 1 : count_down(t_ccd);
    t_wtr := issued = WR ? T_WTR - 1 : count_down(t_wtr);
    t_rtw := issued = RD ? T_RTW - 1 : count_down(t_rtw);
    t_pbr := issued = REFPB ? T_PBR2PBR - 1 : count_down(t_pbr);
    since_act := count_up(since_act);
    since_ref := count_up(since_ref);
    since_pre := count_up(since_pre);
    since_col := count_up(since_col);
    since_rd := count_up(since_rd);
    since_wr := count_up(since_wr);

    -- entry ages, in units of four cycles
    for b: BankIndex do
      if cycle_phase = 3 & bank[b].valid & bank[b].wait <= wait_top(b) then
        bank[b].wait := bank[b].wait + 1;
      end;
    end;

    -- refresh interval
    if refresh_timer = 0 then
      refresh_timer := T_REFI - 1;
      if postponed <= URGENT_AT then
        postponed := postponed + 1;
      end;
    else
      refresh_timer := refresh_timer - 1;
    end;

    -- registers
    for c: Candidate do
      cand[c] := next_cmd[c];
      cand_ready[c] := next_rdy[c];
    end;
    last_command := issued;
    if issued = NOP then
      undefine last_candidate;
    else
      last_candidate := w;
    end;
    if !bank[0].valid | !bank[BANKS-1].valid then
      undefine first_older;
    end;
    cycle_phase := (cycle_phase + 1) % 4;
    arrivals := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Requests arriving at the end of a cycle, seen from the next one
-- -----------------------------------------------------------------------------

ruleset b: BankIndex; a: Arrival do
  rule "request arrives"
    arrivals & a != 0 & !bank[b].valid
  ==>
  begin
    bank[b].valid := true;
    bank[b].write := a % 2 = 0;
    bank[b].row := (a - 1) / 2;
    bank[b].columns := 2;
    bank[b].wait := 0;
    if bank[0].valid & bank[BANKS-1].valid then
      first_older := b != 0;
    end;
  end;
end;

-- ZQ requests are rare, so at most one falls due in each refresh interval.
rule "ZQ calibration falls due"
  arrivals & !zq_due & refresh_timer = T_REFI - 1
==>
begin
  zq_due := true;
end;

rule "next cycle"
  arrivals
==>
begin
  arrivals := false;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  cycle_phase := 0;
  arrivals := false;
  for b: BankIndex do
    undefine bank[b];
    bank[b].open := false;
    bank[b].valid := false;
    bank[b].wait := 0;
    bank[b].t_rcd := 0;
    bank[b].t_rp := 0;
    bank[b].t_rfc := 0;
    device[b].since_act := T_MAX;
    device[b].since_pre := T_MAX;
    device[b].since_ref := T_MAX;
  end;
  for c: Candidate do
    cand_ready[c] := false;
    cand[c] := NOP;
  end;
  last_command := NOP;
  undefine last_candidate;
  t_rrd := 0;
  t_ppd := 0;
  t_ccd := 0;
  t_wtr := 0;
  t_rtw := 0;
  t_pbr := 0;
  write_dir := false;
  undefine first_older;
  postponed := 0;
  refresh_timer := T_REFI - 1;
  refresh_bank := 0;
  zq_due := false;
  since_act := T_MAX;
  since_ref := T_MAX;
  since_pre := T_MAX;
  since_col := T_MAX;
  since_rd := T_MAX;
  since_wr := T_MAX;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "every queued entry issues within the wait limit"
  forall b: BankIndex do bank[b].wait <= WAIT_LIMIT end;

invariant "refresh never more than eight postponed"
  postponed <= URGENT_AT;
