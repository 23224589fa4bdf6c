13cc255158a72aa59c9939a47e5d80086bf1c16dd289724ca3b6a216867de280  mtd.def
af7cad22e2f648cc71baf0b6b6c661c6648833e5929fa2fe38442e59cfca5cc9  mtd.gds
