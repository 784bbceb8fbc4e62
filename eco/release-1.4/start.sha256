4bd86c27d67fcbf27b8e439e1d6f28c95aa2cf4ef0cb82fb05298278f4fea0fc kvc_head
f82475ae93eea9d817484d4ce01b56022ccdc4cdc1884b66ee173aa10dc27dd4 temuco_kvc
