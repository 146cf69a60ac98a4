# ----------------------------------------------------------------------------
# medora_pbm.upf  Supplies, domains and clamps of the top
# ----------------------------------------------------------------------------

upf_version 2.1

# ============================================================================
# Supplies
# ============================================================================

create_supply_port VDD
create_supply_port VDD_EVT
create_supply_port VSS

create_supply_net  VDD
create_supply_net  VDD_EVT
create_supply_net  VSS

connect_supply_net VDD     -ports VDD
connect_supply_net VDD_EVT -ports VDD_EVT
connect_supply_net VSS     -ports VSS

create_supply_set  SS_AON -function {power VDD}     -function {ground VSS}
create_supply_set  SS_EVT -function {power VDD_EVT} -function {ground VSS}

# ============================================================================
# Power domains
# ============================================================================

create_power_domain PD_TOP -include_scope  -supply {primary SS_AON}
create_power_domain PD_EVT -elements {u_evt} -supply {primary SS_EVT}

# VDD_EVT is switched by the board regulator, so the design holds no power
# switch and the domain has no retention.

# ============================================================================
# Power states
# ============================================================================

add_port_state VDD     -state {ON 0.70}
add_port_state VDD_EVT -state {ON 0.70} -state {OFF off}
add_port_state VSS     -state {ON 0.00}

create_pst pst_medora -supplies      {VDD VDD_EVT VSS}
add_pst_state func         -pst pst_medora -state {ON ON  ON}
add_pst_state func_evt_off -pst pst_medora -state {ON OFF ON}

# ============================================================================
# Isolation
# ============================================================================

# The clamps are instantiated in u_evt_iso on the always-on side. Every output
# of u_evt is held at 0, except the engine's idle flag, which is held at 1.
set_isolation iso_evt_low -domain PD_EVT \
  -applies_to        outputs \
  -clamp_value       0 \
  -isolation_signal  u_pwr_ctrl/iso_enable \
  -isolation_sense   high \
  -isolation_supply  SS_AON \
  -location          parent

set_isolation iso_evt_high -domain PD_EVT \
  -elements          {u_evt/idle} \
  -clamp_value       1 \
  -isolation_signal  u_pwr_ctrl/iso_enable \
  -isolation_sense   high \
  -isolation_supply  SS_AON \
  -location          parent

# ============================================================================
# Level shifting
# ============================================================================

# Both rails run at the same voltage.
set_level_shifter ls_evt_none -domain PD_EVT -applies_to both -no_shift
