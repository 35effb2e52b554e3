b3c6a48614861f995bb5a8a0258dad3520ded6fc66d0bd2a4675bafc3603f40d  design.json
f3f9e88711f60bacdd8b757cee4802c05d3ef845b838b16dee0bf4995e514151  model/lsu_ref_pkg.sv
84ee164c5f1c1782fea6dc6f8e56d76288c61e7f9ddbbd79180c98f58b16f236  rtl/lsu_bank_arbiter.sv
2090c6308a866e3bae20bd5c1f3f7bf33d6c71adb4d08e8c3b1309ee01477602  rtl/lsu_check_align.sv
af3c3b75b4f80443106dd503041e35dc484535d6e54db724c60312c274d9cfe4  rtl/lsu_clock_gate.sv
b0e5b93136fb2dcb41654dffb343ab4ba7e02aaf2b9c34cec3ff5921d2edd8e9  rtl/lsu_config_sync.sv
3ad26655825142ffc9dc43b1b4c23066f8362054d112382893facbf4ac6c540f  rtl/lsu_data_bank.sv
3d13257e0aaa5219e1b9a535575483bf7e185ea925c104b26f50e928615330f7  rtl/lsu_meta_bank.sv
28ffab1545ff44b3805af6b2da81a6b107026fc1304446d9b77bb84ee1578a3c  rtl/lsu_miss_buffers.sv
2276a423582f0262df1c716c76140237fa0eff966aa0881619f8ff603abb44a0  rtl/lsu_pipe_front.sv
3a7a99efb5038e7ab8de211463747b3a8404152e5f4b9e5098a389197a0f2b7c  rtl/lsu_pkg.sv
c5a39a3f6dff32d0918144f83ebbcb6d6cdc790a81b6afe940e0d426acd1c6b7  rtl/lsu_quiesce.sv
0419e80dcc1b818bb50c8fd0bf6f80a19388ac18a3ffaba8e03d85bfc4531ee2  rtl/lsu_request_xbar.sv
12f89ca35fcc9e8a42616a1869087ec44579b2cfd449490378f404aee50f712c  rtl/lsu_reset_sync.sv
e877157d7089758d143a43e7fed527bb473c67fe9c25601d82cb64dc66c9db05  rtl/lsu_return_xbar.sv
c51905d1edb311d0c56ab66e4fbc3a5aaa3a8f1034dbe88c0638d30c72787484  rtl/lsu_ring_node.sv
5f55ac7004a7692d135657bedbecde6ad5243f16f27fa42f5b40f5850b0e862c  rtl/lsu_sram_64x256.sv
40945d044c2079059b46befbd7ccefc7cbd668477f8adbb2672c67f0f47bcec0  rtl/lsu_store_queue.sv
b0aa65a02814faef37d2fd926c93abc809e0d933a758f8834848d1a4b8c4a520  rtl/lsu_sync.sv
1faf7f22df615b75175bd2ddf98e99faf5cb056329e26c7e61e07e2a45a166a1  rtl/lsu_tag_lookup.sv
9fd7610119e9463909e467e60a26e324ffa3bb6cf5eb61477ec40b79e9fef65a  rtl/vallenar_lsu.sv
e7d39efd89897211256559d9dfb4e241e2807b83cc5af113eda2f53a90507564  tb/fakeram7_64x256.sv
bd4ac07ef73ee427ef6952d2c4dc13ff8fe0e212135ce6b5316d94d6cf7929a8  tb/lsu_tb_pkg.sv
cd4599f46c44e1c75042def324791fe4f581489caccd2da55ff5966705d9ba03  tb/vallenar_lsu_tb.sv
8dc7e9da1306f62369b2d2ec418515bf82706aecf4fdadc3da059b7c2f9444f4  tb/vallenar_lsu_tb_cases.svh
f52383b90b5ec6fbb6f6f6e4a60f336e886a29363cdc273d3d8caf719dd4c48e  tb/vallenar_lsu_tb_runs.svh
