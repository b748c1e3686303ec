{
  "generated_by": "python3 eco/spare_demand.py demand --work build/dryrun --sweep build/dryrun/changed/report.json --out eco/spare_demand.json",
  "note": "Generated file, not to be edited. Its netlists were synthesised with the islands' cells alone (tools/synth_spares.tcl) from release 1.1 (commit 1635505) and release 1.2 (commit ca85a5d with its eco/rtl.patch), as the sources step of eco/spare_demand.py extracts them.",
  "base_commit": "1635505",
  "changed_commit": "ca85a5d",
  "registers": [
    "u_config_sync.answer_data[0]",
    "u_config_sync.answer_data[1]",
    "u_config_sync.answer_data[16]",
    "u_config_sync.answer_data[17]",
    "u_hop_tracker.settle_time[0]",
    "u_hop_tracker.settle_time[1]",
    "u_hop_tracker.settle_time[2]",
    "u_hop_tracker.settle_time[3]",
    "u_hop_tracker.settle_time[4]",
    "u_hop_tracker.settle_time[5]",
    "u_hop_tracker.settle_time[6]",
    "u_hop_tracker.settle_time[7]",
    "u_hop_tracker.settle_time[8]",
    "u_hop_tracker.settle_time[9]",
    "u_hop_tracker.settle_time[10]",
    "u_hop_tracker.settle_time[11]",
    "u_hop_tracker.settle_time[12]",
    "u_hop_tracker.settle_time[13]",
    "u_hop_tracker.settle_time[14]",
    "u_hop_tracker.settle_time[15]"
  ],
  "gate_count": 149,
  "counts": {
    "AOI22x1_ASAP7_75t_L": 1,
    "BUFx2_ASAP7_75t_L": 12,
    "INVx1_ASAP7_75t_L": 19,
    "NAND2x1_ASAP7_75t_L": 47,
    "NOR2x1_ASAP7_75t_L": 33,
    "OAI22x1_ASAP7_75t_L": 37
  },
  "sweep": {
    "report": "build/dryrun/changed/report.json",
    "registers": 20,
    "not_in_run_12": [],
    "missed": []
  },
  "gates": [
    {"gate": "_061344_", "cell": "AOI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_069257_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_073036_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073039_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073040_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]"]},
    {"gate": "_073052_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_073055_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_073056_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_073057_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_073076_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_073081_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_073086_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_073087_", "cell": "BUFx2_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_051711_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_051714_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_052232_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_052235_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_052462_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_057718_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[14]"]},
    {"gate": "_062821_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068735_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_069253_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_069256_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_069294_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_073032_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073034_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073272_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_078456_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_078473_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_079517_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_079520_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_082614_", "cell": "INVx1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_052465_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_060824_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_061206_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_061207_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_062407_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068714_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068715_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068742_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069228_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069230_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_069250_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_069252_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_069255_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069258_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069260_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_072779_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073111_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[8]"]},
    {"gate": "_073122_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[3]"]},
    {"gate": "_073127_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[2]"]},
    {"gate": "_073128_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[5]"]},
    {"gate": "_073129_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[6]"]},
    {"gate": "_073130_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[10]"]},
    {"gate": "_073131_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[13]"]},
    {"gate": "_073132_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[14]"]},
    {"gate": "_073133_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[15]"]},
    {"gate": "_073270_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_073271_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_078432_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[9]"]},
    {"gate": "_078445_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[4]"]},
    {"gate": "_078446_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]"]},
    {"gate": "_078447_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[12]"]},
    {"gate": "_078448_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[11]"]},
    {"gate": "_078452_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_078455_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_078457_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_078458_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_078462_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_078464_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_078466_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_078470_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078478_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078545_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_078549_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_078551_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_078917_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[1]"]},
    {"gate": "_079026_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[7]"]},
    {"gate": "_079519_", "cell": "NAND2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_052231_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_052461_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_052467_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_061200_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_061240_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_061337_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_062677_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068471_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_068741_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069227_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069249_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069259_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069291_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_069292_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_073009_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_073031_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073033_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_073096_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]"]},
    {"gate": "_073110_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_073201_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]", "u_hop_tracker.settle_time[1]", "u_hop_tracker.settle_time[2]", "u_hop_tracker.settle_time[3]", "u_hop_tracker.settle_time[4]", "u_hop_tracker.settle_time[5]", "u_hop_tracker.settle_time[6]", "u_hop_tracker.settle_time[7]", "u_hop_tracker.settle_time[8]", "u_hop_tracker.settle_time[9]", "u_hop_tracker.settle_time[10]", "u_hop_tracker.settle_time[11]", "u_hop_tracker.settle_time[12]", "u_hop_tracker.settle_time[13]", "u_hop_tracker.settle_time[14]", "u_hop_tracker.settle_time[15]"]},
    {"gate": "_073809_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078460_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078469_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078472_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078475_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078477_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078546_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_078547_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_078552_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_079516_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_082628_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_082629_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_082630_", "cell": "NOR2x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_061346_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_068716_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]", "u_config_sync.answer_data[1]", "u_config_sync.answer_data[16]", "u_config_sync.answer_data[17]"]},
    {"gate": "_069254_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_069261_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_069262_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_069290_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_069293_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_078459_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078463_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078465_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_078471_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078474_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078476_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_078548_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[16]"]},
    {"gate": "_078550_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_078553_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[17]"]},
    {"gate": "_078805_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[2]"]},
    {"gate": "_078806_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[3]"]},
    {"gate": "_078807_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[5]"]},
    {"gate": "_078808_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[6]"]},
    {"gate": "_078809_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[8]"]},
    {"gate": "_078810_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[10]"]},
    {"gate": "_078811_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[13]"]},
    {"gate": "_078812_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[14]"]},
    {"gate": "_078813_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[15]"]},
    {"gate": "_079100_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[7]"]},
    {"gate": "_079518_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_079521_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[0]"]},
    {"gate": "_082310_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[0]"]},
    {"gate": "_082311_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[1]"]},
    {"gate": "_082312_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[4]"]},
    {"gate": "_082313_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[9]"]},
    {"gate": "_082314_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[11]"]},
    {"gate": "_082315_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_hop_tracker.settle_time[12]"]},
    {"gate": "_082613_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_082627_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]},
    {"gate": "_082631_", "cell": "OAI22x1_ASAP7_75t_L", "loads": ["u_config_sync.answer_data[1]"]}
  ]
}
