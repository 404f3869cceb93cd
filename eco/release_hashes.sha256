2fa4c037e1a37dbec957073a9ca8717b6324ca81f54cb084ba58b5d8929b928d  build/flow/7_eco.def
7c1d77d48d5a5f4b0368c88c922cb669e002b7091d7545ba2f7529cb1170aff0  build/eco/8_patch.def
35ef0636aa111034251a820947efa25dba1822ff3b450ed9a6614b1029e29078  build/eco12/9_metal.def
c1460342fd63b0d7e986c83bedc015f698b51d5d9784b64247b9da2cd3c3ae10  build/eco13/10_patch.def
c600bc9bf4c6eadaf9faf95c425125c03fecbe0bac882df6fd7559cd74d195fc  build/rel14/flow/7_eco.def
8e864ff9bcb8420f7f4da53cde3e215d38206c0fa2bf7e109a4c93ca92ebed84  build/rel15/flow/7_eco.def
8ed11b57e2ce9447c176e784a1260aa69cffa2aedcd8191dd9529dfe9c337886  build/rel16/flow/7_eco.def
